R14 Partition port buffers, ECO leaf splitting and slew repair on a scaled estimate
==================================================================================

R13's top signed off with two checks open and one project check over, each
with a cause that R13's reports named. R14 fixes those causes at both levels
and builds both again. Every build ran with ``NUM_CORES=4`` (eight threads in
the routers, as the settings pin).

Causes in R13
-------------

``electrical`` at the top listed 180 pins over 0.75 ns at ss, on 21 nets.
Four were the partitions' ``in_ready`` nets, 10 to 55 um long at the top
but with 0.94 ns of slew. The partition's timing view gave ``in_ready`` a
pin capacitance of 0.115 pF, because the placer had left its port buffer
690 um from the pin inside the partition, and the view lumps that wire on
the pin. The others were nets that the ECO's ``repair_design`` called
repaired (65 in each pass) but timed without wire for the buffers it added,
and nets that antenna diodes loaded after the repair (22 to 54 diodes on the
worst, ``u_bank0`` ``din0`` at 1.08 ns).

``clocks`` listed 348 register clock pins over 150 ps at tt. The ECO moved
each register whose extracted clock slew at ss was over 0.23 ns to the
nearest other leaf, which emptied slow leaves and overloaded their
neighbours:

.. list-table::
   :header-rows: 1

   * - leaf buffer (R13 final)
     - registers
     - clock slew at tt (ns)
   * - ``eco2_sink_leaf_5``
     - 63
     - 0.251
   * - ``far_sink_leaf_8``
     - 60
     - 0.237
   * - ``region_17_core_clock_2`` (16 clock gates)
     - 16
     - 0.218
   * - ``clkbuf_leaf_13_region_15_core_clock``
     - 47
     - 0.196

``port_budgets`` had two rows over, the hold of the configuration inputs at
ff: ``rst_n`` of ``u_head0`` at -0.026 ns and ``cfg_step_limit[8]`` of
``u_head1`` at -0.047 ns against a budget of 0.0.

Fixes
-----

* Partition placement moves every port buffer beside its pin before repair
  (commit 9c18bb9). The view's ``in_ready`` pin capacitance fell from
  0.1151 to 0.0007 pF.
* The partition holds ``rst_n`` and the configuration inputs 0.15 ns before
  its mean clock, R13's -0.047 ns and 0.1 ns for the top's tree moving from
  run to run.
* The top's ECO moves no register. A leaf with more than 24 sinks or more
  than 0.21 ns of extracted clock slew at ss gets a twin on its input that
  takes the farther half, as the partition's ECO has done since R13c (the
  procedure is now shared, and the partition's ECO split the same 57 leaves
  on R13c's database in a trial). A region buffer driving clock gates is
  split on slew alone.
* Each ECO pass lists the nets over 0.65 ns on extracted parasitics and
  repairs them one by one on placement's estimate with the wire capacitance
  scaled by 3, the repair that global route has used since R13.
* Top placement puts a ``buf_8`` just outside each partition output pin whose
  net spans more than 400 um (8 nets in R14).
* Global route is judged only after repair (commit 9631d65). R14's first
  route had an overflow of 114 against the limit of 100, all on the gcell
  row along the bank row's north edge (y 704 to 711 um, capacity 0); after
  the slew repair it had 76.

Partition
---------

The partition was built again from floorplan to views by ``make head`` on the
flow of commit 9c18bb9 and signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - R13c (5ccffb7)
     - R14 (9c18bb9)
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks, ``record`` within 2% without renewal
   * - setup / hold at sign-off (ns)
     - +0.419 / +0.069
     - +0.439 / +0.076
   * - power at the workload (mW)
     - 35.469
     - 35.478
   * - flow's final report, ss setup / ff hold (ns)
     -
     - +0.443 / +0.078
   * - ECO leaf twins
     - 57
     - 57
   * - scan shift on the final netlist
     - 2 chains pass
     - 2 chains of 2,777 and 2,778 flops pass

The sign-off summary is in ``runs/signoff/head_raster_func_shift.txt``.
``runs/images/head_raster_final.png`` shows R14's final partition, its
cells coloured by unit (``make``'s picture script on ``final.odb``).

Top
---

The top was built again from floorplan on R14's partition views.

.. list-table::
   :header-rows: 1

   * - stage figure
     - R13 (0a4899a, 454e2af)
     - R14 (9631d65)
   * - insertion / skew at the tree stage (ns)
     - 5.400 / 0.582
     - 5.384 / 0.751
   * - partition pins at the tree stage (ns)
     - 2.812 to 2.950
     - 2.813 to 2.950
   * - top registers at the tree stage (ns)
     - 4.818 to 5.215
     - 4.633 to 5.216
   * - global-route overflow before / after repair
     - 66 / 98
     - 114 / 76
   * - slew pins over at global route, after repair
     - 23
     - 7
   * - ECO pass 1: nets repaired, clock buffers split
     - 65 nets (``repair_design``), 449 registers moved in both passes
     - 71 nets, 59 split

The tree stage's skew grew because the readers of ``u_line0``'s port 0 now
start at 4.633 ns (R13: 4.819 ns), 0.244 ns ahead of that port's clock.

ECO outcome
-----------

The ECO's detailed routing no longer converges. Each pass destroys the
signal wires and routes the whole top again, which took about 12 minutes a
pass in R13 and ended clean. In R14, pass 1's route ran to its limit of 64
iterations and left 39 shorts, which its four antenna rounds kept. Pass 1
left hold at -1.184 ns at ss (``u_bank3.u_macro/din0[1]``), which pass 2
repaired with 102 hold buffers, and pass 2's route ended with 122 shorts.
Each antenna round of pass 2 then added about 33:

.. list-table::
   :header-rows: 1

   * - detailed route
     - violations left (shorts, 2 spacing)
   * - pass 1, and after each of its antenna rounds
     - 39
   * - pass 2
     - 122
   * - pass 2, antenna rounds 1, 2 and 3
     - 157, 190, 223

Every short is on a clock net of the tree stage's levelling chains, against
an SRAM's obstructions or the supply straps over it. All 39 of pass 1 are on
one net, ``region_17_core_clock_1_A_delay_1_2_net15782``, against
``u_line1.u_macro``. After pass 2's third antenna round the nets are
``region_12_core_clock_1_A_delay_1_2_net15772`` (73 shorts),
``register_clock_delay_net_015827`` (65), two more region delay nets (25
each) and ``region_5_core_clock_3_net`` (13), against ``u_line1`` (108),
``u_bank0`` (47), ``u_line0`` and ``u_line2``. The short of pass 1 sits at
(1,068.7, 1,062.5) um, inside ``u_line1``, where the tree stage had no cell
of that net (its two cells stand at 673 and 678 um). The only new cell that
the ECO puts on that net is the twin of ``region_17_core_clock_1``, which it
placed at the centre of its sinks, inside ``u_line1`` when they stand round
it. We take it that legalization left the twin there; the ECO's database was
not yet written, so the twin's place was not read. The ECO now moves each twin to the
nearest point clear of the macros, as the tree stage does for its own
buffers (tried on R14's tree-stage database with
a twin put inside ``u_line1``, which moved to x 869.2 um, but not yet run
in a full ECO). The run was still in its last antenna round when this
record was written, so R14 has no routed top, no top sign-off and none of
the project's checks on an R14 top.
