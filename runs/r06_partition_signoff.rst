R06 Partition to GDS and its sign-off run
=========================================

The partition now goes from RTL to GDS with ``make head-finish head-views``:
synthesis, floorplan, power grid, placement, clock tree, routing, an ECO
stage on the routed database and the finish stage, then one timing view a
corner. Every figure below comes from that chain on commit 0bfee31, four
threads up to the clock tree and eight for routing and ECO.

Routing
-------

In R05 the global route overflowed by 12,108 in the south of the core. The
placed picture showed why: at a target density of 0.68 the placer left the
north-east quarter empty and packed traversal and ``u_cell_out`` against the
south pins. At 0.60 the cells spread over the whole core, and the same layer
adjustments (0.6, 0.45, 0.2 and 0.15 on met1 to met4) route without overflow:

.. code-block:: text

   met1             58681         44601           76.01%             0 /  0 /  0
   met2             89217         64257           72.02%             0 /  0 /  0
   met3             95672         32053           33.50%             0 /  0 /  0
   met4             63958         25406           39.72%             0 /  0 /  0
   Total           307528        166317           54.08%             0 /  0 /  0

Placement timing was not hurt by the spread (+0.924 ns at ss against +0.418
in R03). Detailed routing ended with no violation in its third iteration.

Seven nets broke the antenna rule after detailed routing, although the global
route's repair had put in 1,428 diodes. The route stage now checks after
detailed routing and, while nets are over, adds diodes and routes again (two
rounds here). The ECO stage does the same after its own routing.

Clock tree
----------

The tree builder left registers spread from 2.27 to 3.20 ns at ss (0.93 ns)
with one corner loaded. A few registers hung on trunk nets, and the small
gated branches of ``u_tri_setup`` got shallower trees. After the tree, the
clock stage now gives every clock net whose loads arrive more than 0.15 ns
before the mean a chain of its own: a clock buffer, or a delay cell and a
clock buffer, chosen by the shortfall. Three rounds move 685 registers on 87
nets.

A first version used the delay cells alone. The sign-off run then found 530
register clock pins with more than 150 ps of slew at tt (370 ps worst),
because a delay cell drove up to 30 flops. Each chain now ends in
``clkbuf_8``.

.. list-table::
   :header-rows: 1

   * - tree
     - register arrival at ss, min / max (ns)
     - spread (ns)
   * - builder alone (placement of this run)
     - 2.266 / 3.196
     - 0.930
   * - with the chains, after repair
     - 2.747 / 3.196
     - 0.449

These arrivals were read with ss alone loaded, as the sign-off tool does.
The stage's own report (``reports/cts.latency.txt``), taken in a session
with both corners, reads lower minimums, since that session mixes the
corners. Mean arrival at the registers is 2.942 ns, and 1% of the registers
lie outside 2.760 to 3.178 ns.

Electrical and ECO
------------------

The global-route repair now keeps a 20% margin on slew and capacitance,
because the antenna diodes load their nets: without it five pins ended at
1.579 ns against the 1.5 ns limit. One capacitance miss remained after
detailed routing (``u_tri_setup/_35810_/Y``, 117.6 fF against 115.4). The ECO
stage reads the routed database, extracts it, runs ``repair_design`` against
the extracted load (one buffer here), legalizes the new cell with every
routed cell held, and routes the signal nets again from the kept guides. A
first version removed only the changed nets' wires, and the router found no
access to the new buffer's input (DRT-0073); the buffer had in fact not
moved at all, since the flow's own legalization helper holds every cell
marked PLACED, new ones included.

Netlist and scan
----------------

The synthesis script split the ports into bits (``splitnets -ports``), so
the sign-off's gate-level runs, power and IR drop stopped at once: "the final
netlist lacks the RTL's ports in_data, lb_addr, ...". Ports now stay buses.
The scan inputs had no port buffer (chains are stitched after the ports are
buffered), and the stitch now puts one at each chain's head. The scan shift
check follows chains through hold delay cells as well as buffers, and
flushes both chains of ``final.odb`` (2,777 and 2,778 flops).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS ss (ns)
     - TNS ss (ns)
     - hold ss / ff (ns)
     - area (um2), utilization
   * - placement
     - +0.924
     - 0
     - +0.281 / +0.045
     - 344,769, 57%
   * - clock tree
     - +0.577
     - 0
     - +0.461 / +0.087
     - 370,538, 61%
   * - global route, after repair
     - -0.094
     - -0.719
     - +0.470 / +0.083
     - 374,689, 62%
   * - final (flow's extraction)
     - +0.620
     - 0
     - +0.425 / +0.076
     - 374,758, 62%

The clock stage inserted 476 hold buffers and 152 buffers in the ``scan_en``
tree. Routing took 12 minutes and the ECO stage 9.

Sign-off
--------

``signoff run signoff/head_raster.toml --record`` on this database, both
modes (func and shift) and all three corners, reads SIGNOFF PASS: 27 checks
passed and six had nothing to judge. Its summary is in
``runs/signoff/head_raster_func_shift.txt`` and its figures in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack (every mode and corner)
     - +0.620 ns
   * - worst hold slack
     - +0.075 ns
   * - power at the workload
     - 38.08 mW
   * - cell area, die area
     - 362,520 um2, 622,210 um2
   * - wire length
     - 1.197 m
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
   * - line and branch coverage of the partition
     - 99.656% / 99.005%

The partition's bench runs are the top's, through ``ouzel_tb.dut.u_head0`` to
``u_head3``. Five mutants survive: three that the bench cannot reach with
``LANES`` at 1 or whose change never shows at a port (9, 22, 23), and two
that only change timing (98 and 100). Run R02 gives the reasoning.

Not checked here: the partition inside the top, that is flat timing across
both levels and the clock insertion and skew from the PLL. Those come with
the top's run.
