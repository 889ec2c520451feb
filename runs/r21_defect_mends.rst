R21 Eight RTL defects mended, and the partition at two lanes
============================================================

R21 mends eight defects of the frozen RTL (f113b08) that runs at the ports of
main 8c1a3a3 showed, and lays the partition out again. Each defect has a test
that fails on 8c1a3a3 and passes after the mend. Two of them are reset
crossings that a zero-delay simulation cannot show at the ports, so their
test is a bench of its own that looks inside the register unit
(``make check-crossing-sim``).

Defects, causes and tests
-------------------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
     - test (fails on 8c1a3a3)
   * - points sent after ``cfg_enable`` rises in mid-profile form triangles
       with the cut profile
     - ``profile_in`` tagged a beat with the restart state one edge late and
       ``point_live`` ignored the tag
     - each beat takes the restart state of its own transfer edge, and a
       tagged point is dropped
     - ``enablerise``: 66 row errors on row 801
   * - four heads miss 1,100 cycles a profile on streams at other sub-column
       offsets
     - one traversal lane, and the crossbar's head-of-line blocking: the
       heads queued both cells of a word for one bank and moved as a convoy
     - ``LANES = 2`` (two centres of a box row a cycle), and the crossbar
       joins a head's two cells of one word into one bank operation
     - ``angles``: 1,266 cycles; ``anglesalone``: 1,198
   * - ``FLUSH`` never ends when a head stops more than 8 rows behind another
     - the flush waited for every enabled head to be idle first
     - while the flush runs, idle heads hold no row as long as a counting
       watermark lies ahead
     - ``flushapart``: no ``FLUSH_DONE`` in 20,000 cycles
   * - a beat waiting on a disabled head's port keeps it busy
     - the pin register sampled ``in_valid`` without ``in_ready``
     - only transferred beats enter the pin register
     - ``disabledbeat``: ``HEAD_IDLE`` 0, heads 1 to 3 stalled
   * - ``FLUSH_DONE`` while beats of the last row still wait
     - the flush ended when the last step entered the output FIFO
     - it also waits for the output FIFO and register to empty
     - ``flushtail``: ``FLUSH_DONE`` with 1,017 of 1,024 beats taken
   * - ``PLL_LOCK`` reads 0 right after an APB reset
     - the lock status synchronizer was cleared by the APB reset
     - it has no reset
     - ``apblock``: reads 0 to 6 half periods after the reset show 0
   * - a core reset during a pending access can leave the request set
     - the core reset reached the APB state flops as an asynchronous clear
       of a synchronizer's output
     - a catch pair cleared by the core reset and a second synchronizer
       without reset, the request cleared in every state but the wait for
       the acknowledge, and the core takes a request only after it has seen
       it low since its reset
     - ``coresplit`` (crossing bench): hangs, repeated writes, and
       ``core_in_reset`` changes off the ``apb_pclk`` edge
   * - an APB reset can tear a configuration write
     - the APB reset reached the core's access enable as an asynchronous
       clear of a synchronizer's output
     - the same catch pair and synchronizer in the core domain
     - ``apbtear`` (crossing bench): ``apb_in_reset`` changes off the core
       clock edge; a torn word itself does not show at zero delay

The crossing bench's self-test breaks a copy of the RTL in two ways (the APB
side taking the core reset straight from the catch pair, and the request no
longer cleared by default) and must reject both.

Rate
----

The sign-off bench gives 1,026 cycles a profile on ``workload``,
``angles`` and ``anglesalone`` (1,088, 1,266 and 1,198 on 8c1a3a3) and 1,906
on ``tworow`` (2,041). A wider sweep was run on streams from the reference
model's generator, with a copy of the bench that logs every accepted header
(neither is kept in the repository, so these figures are indicative):

.. list-table::
   :header-rows: 1

   * - stream (point ``i`` of head ``n``, ``u`` uniform in 0 to 8)
     - 8c1a3a3
     - two lanes only
     - R21
   * - head 0 alone, X = 16i + 4 + u
     - 1,270.5
     - 1,026.0
     - 1,026.0
   * - four heads, X = 16i + 8 + 3n
     - 1,340.0
     - 1,085.8
     - 1,026.0
   * - four heads, X = 16i + 4 + u
     - 1,303.3
     - 1,085.5
     - 1,026.0
   * - four heads, offsets 0 to 15 per head plus ``u``, 40 seeds
     - 1,211.0 to 1,352.5
     - 1,062 to 1,340 (8 seeds)
     - 1,026.0 on every seed
   * - a profile offered every 1,100 cycles, 6 streams of 48 profiles
     - lag growing to 6,642 to 10,958 cycles
     - lag up to about 1,000
     - every header at most 1 cycle late
   * - workload generator, seeds 1 to 8, with its invalid points made valid
     - 1,118.1 to 1,140.5
     - 1,095 to 1,136
     - 1,026.0

With 8 and 16 crossbar FIFO entries and single-cell operations, two lanes
still took 1,340 cycles on two streams, so deeper FIFOs were not taken.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - run R20 (one lane)
     - R21
   * - partition cells at synthesis
     - 32,258
     - 33,503
   * - partition cell area at synthesis, um2
     - 249,594
     - 259,688
   * - partition side, um
     - 718.08
     - 731.68
   * - top cells of its own at synthesis
     - 14,269
     - 17,035
   * - top die, um
     - 3082.32 x 2465.86
     - 3136.72 x 2509.38

A first lane layout that turned into one column by two rows for narrow boxes
gave 37,527 cells, over the 34,000 ceiling, and was dropped.

Partition layout
----------------

Two trials of the two-lane netlist with main's flow, each taken to the
placed or routed database, set the flow's margins:

.. list-table::
   :header-rows: 1

   * - trial (ss, flow's figures)
     - placed
     - after the tree
     - global route, after repair
     - extracted before the ECO
     - final
   * - setup repair aiming at zero (main's flow)
     - -0.008
     - +0.053
     - -0.418
     - +0.620
     - +0.035 (a scan input path), +0.583 inside
   * - aiming at +0.5 after placement and +0.4 after the tree
     - +0.335
     - +0.332
     - -0.296
     - 
     - 

Global routing's estimate lies about 1 ns below the extracted figure on the
partition's worst paths, which all run through ``u_tri_setup``'s area-mapped
multipliers, so it is no guide to the final slack here. The margins cost
2,500 um2 at placement. Mapping all of ``u_tri_setup`` for delay gave
43,941 cells and 316,000 um2 (a die over the 622,300 um2 goal at 50%), and
``map -D 9000`` for it 37,882 cells and 293,000 um2 with no gain in placed
slack (+0.062 ns), so neither was taken.

The build (flow with the margins) gave:

.. list-table::
   :header-rows: 1

   * - stage
     - setup ss, ns
     - hold ff, ns
     - cell area, um2
   * - placement
     - +0.308
     - -0.147 (before the tree)
     - 
   * - clock tree
     - +0.433
     - +0.094
     - 344,350
   * - global route, after repair and diodes
     - -0.656
     - +0.081
     - 
   * - ECO, extracted, before repair
     - +0.415
     - +0.065
     - 
   * - final (flow)
     - +0.366
     - +0.058
     - 352,461

Detailed routing ended with no violation and no net over the antenna ratio.
``signoff run signoff/head_raster.toml`` on it passed every check but
``record``, which compared release 1.1's figures; the run with ``--record``
then renewed the record and passed the rest again
(``runs/signoff/head_raster_r21.txt``): setup +0.363 ns at ss, hold
+0.056 ns at ff, 33.06 mW at the workload, the registers' mean clock at
2.300 ns at ss (release 1.1: 2.264), and a die of 731.68 um square
(535,356 um2). Picture: ``runs/images/head_raster_r21_final.png``.

Bench, coverage and mutants
---------------------------

The sign-off bench passes every run at both levels (16 items at the top, 15
at the partition). Coverage is 99.4% of lines and 99.2% of branches at the
top and 100% and 100% at the partition. Mutants: 28 of 30 and 20 of 20 at
both levels. Three new cases (``disabledrain``, ``heldbreak`` and
``emptybox``) catch four partition mutants that had survived. Of the four that
survive, top 27 and partition 9 change no output, partition 20 changes only
``lb_addr`` while ``lb_csb`` is high, and top 28 sends two more beats of a
row cut by ``START_ROW``, a count that the interface specification leaves
open, so no check drawn from it catches them. ``tb/README.rst`` gives the
reason for each.

Top
---

``make top-finish`` on the final partition's views placed the top, built its
tree and routed it. Global routing ended with an overflow of 72 before repair
and 100 after, at -0.526 ns by the global-route estimate (the worst path
from the core reset synchronizer to ``row_valid``), and detailed routing
ended with no violation. The ECO then stopped in its slew list:
``apb_pclk``, an input port, was over the list's limit, and the lookup of a
port's net called ``get_nets -of_objects`` on a port (STA-0100). The lookup
now takes the port's net by its name, and the top is being rebuilt from the
global route on. Its sign-off, the project checks on both levels and the
skew aims are open.

A trial of the top on the partition's views from after its tree (the same
RTL and flow, before the port fix, whose slew list held no port) went further.
Its ECO's first pass started at +0.192 ns setup at ss and +0.052 ns hold at
ff and needed four antenna rounds (664 nets over the ratio, then 47, 18 and
4). The second pass started at +0.298 ns, but its detailed route ended with
125 violations, 115 shorts and 10 spacing, and its first antenna round
stayed at 145 to 149 for many iterations. Every violation lies on two nets
that run into ``u_line2``'s macro: ``net10121`` and ``net11050`` go down
through the macro's obstruction on met2 and met3 (x about 1,775 and 1,787 um,
y from 822 to 933 um), and ``net11050`` also shorts to VSS on met5. Pin
access at the line-buffer SRAMs after the ECO's repairs is therefore the
next thing to mend at the top; release 1.1's wider partitions never met it.

Open points
-----------

* A head that is idle when ``HEAD_EN`` falls holds no row at once, but beats
  transferred at the two edges after the fall still drain (interface
  specification, "Profile stream"). A cell of such a beat can then reach a
  row that has retired meanwhile and is dropped as late. A first version of
  ``disabledrain`` met this on the mended RTL, and the committed case avoids
  it. The specification allows it, and it is left as it stands.
* No repeat and no hang after an APB reset rests on the core seeing the
  request fall (two or three core edges) before it sees the APB reset end
  (four or five). This follows from the synchronizer lengths and was seen in
  the crossing bench, but it is not proved.
* The wider sweep of the rate table above was run from a scratch copy of the
  bench and is not repeatable from the repository; the bench's ``angles``,
  ``anglesalone`` and ``workload`` runs are.
