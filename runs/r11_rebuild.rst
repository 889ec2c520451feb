R11 Rebuild of both levels from committed files, and an ECO trial
=================================================================

The build folder of runs R06 to R10 was lost with its machine. R11 rebuilt
both levels from the committed files of commit a834686 into an empty build
folder, with ``NUM_CORES=4`` and the eight routing and ECO threads that the
settings pin: ``make head-finish head-views``, then ``make top-finish
top-abstract``, then ``make signoff-head`` and ``make signoff-top``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - level
     - stages and seconds
   * - head_raster
     - synthesis 40, floorplan 3, power grid 3, placement 154, clock tree
       125, routing 798, ECO 707, finish 81; views of three corners in
       about a minute
   * - ouzel_hmr
     - synthesis 16, floorplan 6, power grid 16, placement 318, clock tree
       271, global route 193, detailed route 299, ECO 1,049, finish 84

Results
-------

Every figure that R11 shares with R06 (partition) and R10 (top) came out
equal, so the flow repeats exactly at these thread counts.

.. list-table::
   :header-rows: 1

   * - figure
     - R06 / R10
     - R11
   * - partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks (record now compares 16 figures with R06's, all equal)
   * - partition setup / hold at sign-off (ns)
     - +0.620 / +0.075
     - +0.620 / +0.075
   * - partition power at the workload
     - 38.077 mW
     - 38.077 mW
   * - top setup / hold at sign-off (ns)
     - +0.128 / +0.075
     - +0.128 / +0.075
   * - top slew pins at ss / tt
     - 217 / 2 (worst ``wire14675/A``, 1.278 ns at ss)
     - 217 / 2 (worst ``wire14675/A``, 1.278 ns at ss)
   * - top clock pins over 150 ps at tt
     - 4 of 2,996 (worst ``read_addr[29]_reg``, 289 ps)
     - 4 of 2,996 (worst ``read_addr[29]_reg``, 289 ps)
   * - top flow, final slack ss (setup / hold) and ff hold (ns)
     - +0.388 / +0.273, +0.077
     - +0.388 / +0.273, +0.077
   * - top tree stage: insertion delay, skew over both levels (ns)
     - partition pins reached at 2.58 to 2.79 ns
     - 5.678, 1.129 (partition pins reached at 2.576 to 2.789 ns)

The top's sign-off summary is in ``runs/signoff/ouzel_hmr_func_shift.txt`` and the
partition's in ``runs/signoff/head_raster_func_shift.txt``.

A first top sign-off run started before the partition's own run had ended.
It failed lvs ("nothing shows that this macro is clean"), levels ("no run of
its own has judged this GDS") and record (power 104.35 mW, the top without
the four partitions' 4 x 38.08 mW), all three for want of the partition's
result, and was run again after it. ``make signoff`` runs the partition
first, so it does not meet this.

ECO trial, not kept
-------------------

A trial on a copy of R11's routed top changed the ECO stage in two ways:

* Registers with over 0.20 ns of clock slew at ss on the extracted
  parasitics move onto the nearest leaf of the same clock source (the first
  cell up the net that is not a buffer, so no register lands behind another
  clock gate) within 150 um. Pass 1 moved 8 registers, among them
  ``read_addr[29]_reg`` (0.459 ns at ss) and ``read_addr[26]_reg``.
  Two registers found no such leaf: ``u_clock_reset.lock_ref_reg`` on
  ``ref_clk`` (0.336 ns), which has no tree, and one register behind a clock
  gate of ``u_retire.u_output`` (0.200 ns).
* After the ECO's global route, parasitics estimated from the guides and a
  second slew and capacitance repair. The estimate showed no slew or
  capacitance violation at all, while extraction of the same design after
  detailed routing showed 232 before pass 1 and 322 before pass 2 (304 in
  the kept flow). Estimates from the guides miss these nets, so that repair
  cannot find them.

Pass 2 then stopped in ``repair_design`` with EST-0104 (inconsistent
parasitics state): pass 1 had estimated parasitics from the guides, and
pass 2 read extracted ones on top. The trial has no sign-off run and the
flow keeps R10's ECO. Next: repair slew on extracted parasitics only, with
a slew margin that covers the diodes that the antenna rounds add, and give
``ref_clk``'s register a clock buffer of its own.
