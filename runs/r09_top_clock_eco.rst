R09, R10 Top clock tree, electrical repair and a two-pass ECO
=============================================================

Run R08 left six top checks open. Most of them came from two causes. The
tree builder had placed some branch buffers at a macro's edge with their
loads on the far side (a read column's leaves hung on 1 mm of wire around
``u_bank2``), which gave 1.1 ns of clock slew at tt and put
``u_merge2.read_word[31]_reg`` 0.77 ns after the mean. And the nets that
repair split were timed without wire, so weak repeaters drove 0.8 to 1 mm
of routed wire with up to 2.9 ns of slew, and the antenna diodes of the ECO
rounds loaded them further.

R09 (commit 3fccca6) rebuilt the top from synthesis with these changes:

* Each tree buffer more than 100 um from the centre of its loads moves
  there when that spot is clear of the macros, and each register more than
  120 um from its driver, or with over 0.20 ns of clock slew at ss, moves to
  the nearest leaf or gets a leaf buffer of its own. At the tree stage the
  clock pins over 0.22 ns at ss fell from 74 to 3.
* The root buffers stand 8 um clear of the PLL's halo (R08's three met1
  markers were at the halo edge).
* Placement repair keeps 30% of slew and 20% of capacitance in hand and
  splits wires over 600 um. Every port has a buffer, the head streams
  included. Their buffers stand in the rows above the partitions.
* The ECO bars ``clkbuf_2`` and ``buf_2`` as well as the weakest cells, and
  repairs setup to a margin of 0.3 ns.
* The power grid leaves out a met4 piece narrower than half a strap where a
  strap overlaps a partition's edge (R08's m4.1 marker at ``u_head3``).

R10 (commit 7401d80) keeps R09's database up to detailed routing and runs
the ECO stage in two passes. Each pass repairs slew, setup and hold on
extracted parasitics, routes again and adds antenna diodes. Two trials that
repaired harder failed, and neither setting was kept. Splitting wires over
400 um in the first pass added 975 buffers. Splitting at 700 um with 40% of
slew margin in the second pass added 291. Both times the detailed router
stopped on congested guides (DRT-0352) after the first antenna round.

.. list-table::
   :header-rows: 1

   * - figure
     - R08
     - R09
     - R10
   * - sign-off checks passed
     - 21
     - 24, with routing and drc clean but for their old pending rows
     - 26, with antenna and slack clean but for their old pending rows
   * - sign-off setup, worst (ns)
     - -0.223
     - +0.038
     - +0.128
   * - sign-off hold, worst (ns)
     - -0.008 at tt
     - -0.021 at tt, -0.010 at ss (2 endpoints)
     - +0.075
   * - slew / capacitance pins at ss
     - 961 / 37
     - 349 / 0
     - 217 / 0
   * - clock pin slew at tt, pins over 150 ps
     - 119 (worst 1,101 ps)
     - 4 (worst 288 ps)
     - 4 (worst 289 ps)
   * - port-register skew at ss (limit 0.5 ns)
     - 0.768 ns
     - 0.488 ns
     - 0.486 ns
   * - antenna nets
     - 8
     - 4
     - 0
   * - routing markers, DRC markers
     - 3, 1
     - 0, 0
     - 0, 0
   * - power at the workload
     - 256.2 mW
     - 256.7 mW
     - 256.7 mW
   * - flat timing, func ss setup (ns)
     - -0.641 (8 endpoints)
     - -0.317 (27 endpoints)
     - -0.221 (27 endpoints), hold met
   * - insertion delay, skew (ns)
     - 5.899, 1.561
     - 5.871, 1.410
     - 5.862, 1.409

The flat setup misses are the row output registers (``row_data``), timed
from ``row_ready``. Flat timing counts the port budget from the mean clock
arrival over every register of both levels (5.40 ns), while the row
registers are clocked at 4.77 ns in R10. The top's own sign-off counts
from the top's mean (4.81 ns) and meets setup there.

The insertion delay stays over 5.5 ns. The partitions' clock pins are
reached at 2.58 to 2.79 ns, and their registers sit 2.5 to 3.1 ns behind
them in flat timing, against the 1.8 ns that the plan gave the tree inside
a partition. A trunk built by hand from the PLL to the four pins, balanced
to within 3 ps, reached them at 2.87 to 3.07 ns at the tree stage, later
than the builder's, and was not kept. Without the builder's latency
balancing the partition's own registers spread from 2.47 to 3.84 ns, against
2.49 to 3.20 ns with it, so the partition keeps its R06 tree.

R10's sign-off (``signoff run signoff/ouzel_hmr.toml --record``) reads
SIGNOFF FAIL with 26 checks passed. Antenna and slack failed only because
``signoff/pending`` still held their R08 rows, which are now removed. Drc,
lvs and routing pass. Two checks stay open with their R10 figures in
``signoff/pending``: electrical and clocks.

The remaining slew pins are on about 150 top nets of 0.5 to 1.4 mm, most
driven by ``buf_4`` cells that the ECO's repair chose while timing the nets
it split without wire, and a few carry many antenna diodes (``net13477`` has
66). The four clock pins over 150 ps at tt belong to registers that repair
moved away from their leaf after the tree was balanced. Scan shift passes on
R10's final netlists (SCAN SHIFT PASSED: 9 chains), and the top's
utilization without taps and fill is 0.054 of the core less macros.

Not done: the partition's own tree was not rebuilt, so the insertion delay
and the skew over both levels stay open, and no ECO step yet splits the long
nets with the router's congestion in view.
