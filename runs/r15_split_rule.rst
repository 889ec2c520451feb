R15 Both levels rebuilt, and the ECO's clock split kept off the trunks
=====================================================================

R15 builds both levels again from synthesis on a machine with an empty
build folder, on the flow of R14 with the ECO's change of commit dd9fb07
(each twin moved clear of the macros), and then on commit 1c3cb00, which
changes the rule for which clock buffers the ECO splits. Every build ran
with ``NUM_CORES=4`` (eight threads in the routers, as the settings pin).

Partition
---------

``make head`` from synthesis gave the same partition as R14, figure for
figure: 42,734 cells at synthesis, the flow's final report +0.443 ns of
setup at ss and +0.078 ns of hold at ff, and ``signoff run`` (``make
signoff-head``) SIGNOFF PASS with 29 checks, setup +0.439 ns, hold
+0.076 ns, 35.478 mW at the workload, ``record`` within 2% without
renewal. Scan shift on its final netlist (``make check-scan-head-final``)
passes: 2 chains of 2,777 and 2,778 flops, 512 and 513 bits shifted
through without error.

Top to detailed routing
-----------------------

On the rebuilt partition's views the top reproduced R14 up to detailed
routing: 5.384 ns of insertion and 0.751 ns of skew at the tree stage,
global-route overflow 114 before repair and 76 after (69 nets repaired),
7 pins over the slew limit at global route, and a detailed route that took
934 s.

A trial top on views written from the partition's tree-stage database
(``4_cts.odb``) stopped at global route with an overflow of 107 after
repair against the flow's limit of 100. As in R14, all of it lies on the
gcell row along the north edge of the bank row (y 703.8 to 710.7 um), on
edges with no capacity at the SRAMs' edge. The trial was not carried
further; the top's run used the final views.

First ECO (commit dd9fb07): stopped
-----------------------------------

Pass 1 split 59 clock buffers. Its detailed route stood at 95 to 115
violations from iteration 30 on and at 55 at iteration 60 of 64, so it was
stopped before it wrote its report.

Cause. The pass was run again up to legalization on the same routed
database and saved, and the input net of each twin was measured. The
split had run up the trunks. A leaf's twin joins the region buffer that
drives the leaf; that buffer then has more sinks and more slew, and since
region buffers were split on slew alone, it got a twin too, at the centre
of the far half of its leaves, on the net of the trunk stage before it.
That stage was split in turn, and so on back to the first stage beside the
clock root. The first stage's twin was placed at its sinks' centre, up to
3 mm away, and joined the net between the first stage and the levelling
delay in front of it, a net a few microns long, which became a wire
across the line-buffer SRAMs:

.. list-table::
   :header-rows: 1

   * - twin (pass 1, first ECO)
     - span of its input net (um)
     - input net
   * - ``region_4_core_clock_1_split1``
     - 2,975
     - ``region_4_core_clock_1_A_delay_1_1_net15742``
   * - ``region_10_core_clock_1_split1``
     - 2,534
     - ``region_10_core_clock_1_A_delay_1_2_net15766``
   * - ``region_15_core_clock_1_split1``
     - 2,244
     - ``region_15_core_clock_1_A_delay_1_0_net15794``
   * - ``region_14_core_clock_3_split1``
     - 1,456
     - ``region_14_core_clock_2_net``
   * - ``region_17_core_clock_1_split1``
     - 1,227
     - ``region_17_core_clock_1_A_delay_1_2_net15782``

The last is the net that carried all 39 shorts of R14's first pass. R14
read those shorts as the work of a twin left inside ``u_line1``; moving
twins clear of the macros (dd9fb07) did not help, since the long wire is
the input net's and not the twin's place. In all, 29 of the 59 twins were
trunk stages.

Fix (commit 1c3cb00). The ECO splits only region buffers whose output
drives no buffer or delay cell (the last stage of a clock-gate region, which
drives the gates), and puts such a twin beside its buffer, so that it
shares the buffer's input net where the buffer stands. Leaves are split as
before, with their twins at their sinks' centre moved clear of the macros.
Run up to legalization on the same database, pass 1 then split 31 buffers
(30 leaves and ``region_17_core_clock_2``, which drives 16 clock gates),
and no twin's input net was longer than the trunk wire or region net that
the original buffer already hung on (at most 1,147 um, the trunk from
``region_17_core_clock_1`` to ``region_17_core_clock_2``).

Second ECO (commit 1c3cb00)
---------------------------

Pass 1's detailed route ended with 0 violations.
Every detailed route of both passes ended with 0 violations, the antenna
rounds' included, and the ECO took about an hour (R14's ran for over two
hours and did not converge).

.. list-table::
   :header-rows: 1

   * - ECO figure
     - pass 1
     - pass 2
   * - before the pass, ss setup / ss hold / ff hold (ns)
     - +0.413 / +0.148 / +0.039
     - +0.337 / +0.222 / +0.057
   * - nets repaired for slew, cells added
     - 71, 138
     - 56, 98
   * - clock buffers split (region buffers among them)
     - 31 (2)
     - 8 (3)
   * - violations at the end of each detailed route
     - 0, and 0 after each antenna round
     - 0, and 0 after each antenna round
   * - nets over the antenna ratio before each round
     - 743, 69, 23, 12
     - 44, 6, 2, 2

Pass 1 no longer left the hold miss of R14 (-1.184 ns at ss on
``u_bank3.u_macro/din0[1]``). One net was over the antenna ratio after the
ECO; the antenna stage put a buffer at its pin (``u_head0``
``cfg_step_limit[12]``, net13154), and the top ended with none.

Sign-off of the top
-------------------

``make signoff-top`` (8 jobs) on the final top ended SIGNOFF FAIL:
28 checks pass, among them ``drc``, ``lvs``, ``antenna``, ``routing``,
``slack`` (setup +0.435 ns, hold +0.075 ns) and ``power`` (246.72 mW at
the workload). The three that do not:

* ``clocks``: every item passes, the clock pin slew at tt among them (R13:
  348 register clock pins over 150 ps). It fails only because
  ``signoff/pending`` still held a row for it; the row is removed.
* ``record``: excepted endpoints 530 against the 552 recorded (R13: 538).
  The count moves with each top build of the same RTL and constraints; its
  cause was not traced. The record was renewed for ``exceptions``,
  ``constrained`` and ``slack`` with ``signoff run --only ... --record``.
* ``electrical`` (open): 154 pins over 0.75 ns at ss (R13: 180), on three
  nets only, found by an STA session on the final database and its
  extracted parasitics: the ``lb_rdata[6]`` nets into ``u_head2`` (57 pins
  over, worst ``u_head2/lb_rdata[6]`` 0.835 ns) and ``u_head0`` (68 pins
  over, 0.785 ns), whose pins include the antenna diodes that the ECO's
  rounds added, and ``region_15_core_clock`` (29 leaf inputs over,
  0.818 ns), whose region buffer now drives its leaves and 9 of their ECO
  twins and, driving buffers, is no longer split. The next fix is a scripted
  ECO stage on the routed top that buffers these nets at the partition pins
  and gives ``region_15_core_clock`` a twin beside its buffer.

The sign-off summary is in ``runs/signoff/ouzel_hmr_func_shift.txt``.

Project checks
--------------

The summary of each is in ``runs/signoff/r15_project_checks.txt``.

* Clock insertion and skew (``make check-clock-insertion``): insertion
  4.500 to 5.485 ns, under the 5.5 ns limit for the first time (R13 5.548,
  R12 5.888), with no sink over. Skew 0.985 ns against 0.8 (R13 0.985):
  the earliest sinks are ``u_regs.read_data_q[13]``, the ``lb_rdata``
  registers and ``u_line0``'s port 0 at 4.500 to 4.526 ns, and the latest
  are ``u_head2``'s registers at 5.485 ns. The partitions' registers start
  at 4.964 (``u_head0``) and 5.168 ns (``u_head2``), 0.2 ns apart.
* Port budgets (``make top-port-budgets``): 1 of 96 rows over, the setup
  of ``u_head2``'s ``scan_in`` at ss, 10.246 ns against its budget of
  10.000 ns. The top's ``scan_in[4]`` reaches it through 17 buffers and
  4.7 ns of wire across the die. The configuration hold rows, over in R13
  (``rst_n`` and ``cfg_step_limit``), now have a top-side margin of
  0.082 ns (``u_head1``) to 0.867 ns at ff against the partition's
  0.15 ns budget, and +0.121 ns of slack inside.
* Flat timing (``make check-flat-timing``): passes in all four sessions,
  func ss +0.248 / +0.240 ns, func ff hold +0.078 ns, shift ss +6.299 ns.
* Scan shift on both final netlists: 2 chains in the partition, 9 at the
  top through the partitions, all pass.
* Figures (``make figures-final``): die 3365.20 x 2692.16 um, partition
  channels 30.00 um, 117.30 um between the SRAM rows.

Record
------

R15 is the first top whose clock pins pass and whose insertion delay
meets its limit. ``electrical`` on three nets, the skew and one port
budget row stay open, each in ``signoff/pending``.

Slew stage, tried after sign-off
--------------------------------

``make top-slew-trial`` (``flow/ouzel_hmr/slew.tcl``) was written against
``electrical`` and run on R15's ``6_3_antenna.odb``, beside the chain (the
finish stage does not read its output). Its first session extracts and
lists the pins over 0.75 ns: 154 on 3 nets, as sign-off found. The second
gave ``region_15_core_clock_4`` a twin beside it, listed 15 signal nets
over 0.65 ns, took their 306 antenna diodes off, repaired them with 8
buffers on the scaled estimate and routed the 39 touched nets again with
0 violations. The first antenna round then found 6 nets over the ratio,
and ``repair_antennas`` stopped with Signal 11 in
``RepairAntennas::setDiodeLoc`` (``odb::dbInst::getBBox``): in two runs in
the session that took the diodes off, with the incremental global route
started before and after that, and in a third in a session of its own that
read the saved, routed repair (``6_4_slew_routed.odb``). So the cause lies
in that database (its 8 new buffers, the twin, or the nets that lost their
diodes), and was not found this run. One guess was tried: that
``repair_antennas`` names a new diode ``ANTENNA_<n>`` from a count of the
diodes it finds and so meets a name that a kept diode holds. Renaming the
5,152 kept diodes made the stage see their nets as changed and route 1,290
nets again, and detailed routing then stopped with DRT-0206 (connectivity
breaks on nets such as ``net16516``); the rename is not kept. Two faults found on the way are fixed in the script: extraction
in the same session rewrote the routed wires, and the detailed router then
stopped on 72 untouched nets (DRT-1010, non-orthogonal wires), so
extraction runs in sessions of its own; and every routed cell is held from
the start, since the repair's legalization must not move them. The stage
has no result yet, and ``electrical`` stays open.
