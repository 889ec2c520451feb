R23 One make signoff from an empty build folder at one commit
=============================================================

R23 runs ``make signoff SIGNOFF_FLAGS=--release`` once, start to end, in a
checkout of commit bf50824 with an empty build folder (``NUM_CORES=4``,
``SIGNOFF_JOBS=8``, 09:34 to 14:10 on 2026-12-26, 4 h 36 min). Between R22's second pass
(f00d326) and bf50824 the flow changed in one place: the top's repair finds
the macro that holds a point with ``clock::blocked``, the clock stage's own
test, in place of a copy of it (``flow/ouzel_hmr/repair.tcl``, which the
global-route, ECO and slew stages read). The sign-off runs compare the
record that R22 renewed, with the release bars applied.

Result
------

Both levels give SIGNOFF PASS with the record compared: the partition 29
checks, the top 31 checks, nothing open (``runs/signoff/head_raster_r23.txt``,
``runs/signoff/ouzel_hmr_r23.txt``). Every project check passes, and
``make signoff`` ended with "SIGNOFF STEPS DONE: no step failed"
(``runs/signoff/make_signoff_r23.txt``).

R23 repeats R22. Each stage's database of both levels, from synthesis to
``final.odb``, and the final DEF, netlists and the partition's views are the
same as R22's byte for byte (compared by checksum); the GDS files of both
levels differ only in the dates of their library and structure records
(compared record by record with the dates left out); the flow's SPEF files
differ only in their date line. Every sign-off figure equals R22's: the
partition setup +0.306 ns, hold +0.064 ns, 32.72 mW, a 734.40 um square;
the top setup +0.306 ns, hold +0.083 ns, 236.51 mW, a die of 3147.60 x
2518.08 um. R22's pictures (``runs/images/ouzel_hmr_r22_final.png``,
``runs/images/head_raster_r22_final.png``) are therefore pictures of R23's
layout too.

One view differs. The top's Liberty views, written by
``write_timing_model`` from the same database and constraints, give other
values in the arcs of ``core_clk_out`` against itself, and nowhere else. At
ss R22 wrote ``INF`` into the falling-edge arc's rise delay where R23 wrote
-6.665 to -3.076 ns, and at ff the other way round; the rising-edge arc's
fall delay at the smallest load is 1.394 ns in R22 and 0.002 ns in R23 at
ss, 0.001 and 0.499 ns at ff, and 0.001 and 0.751 ns at tt. Those arcs come
from the generated clock on the output port; sign-off does not read the
top's views. The views also give the head and row ports no arcs, since the
PLL makes their clock inside the block (the integration notes say how to
time them).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - partition (s)
     - top (s)
   * - synthesis
     - 50
     - 19
   * - floorplan, grid
     - 9
     - 35
   * - placement
     - 321
     - 752
   * - clock tree
     - 240
     - 190
   * - global route and repair, detailed route
     - 1,906
     - 311 + 722
   * - ECO
     - 1,604
     - 3,006
   * - antenna, slew
     - 
     - 102 + 794
   * - skew, finish
     - 90 (finish)
     - 1,022 + 152
   * - views (step of ``make signoff``)
     - 57
     - 87
   * - all stages (step of ``make signoff``)
     - 4,220
     - 7,105

Project checks
--------------

Every step passed (``runs/signoff/make_signoff_r23.txt``), each with R22's
figures:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time (s)
   * - scan shift, partition's final netlist
     - 2 chains of 2,861 flops, no error
     - 262
   * - scan shift, top with its partitions
     - 9 chains, no error
     - 1,315
   * - four-state reset simulation
     - no control output unknown from 11,457.2 to 16,790.6 ns
     - 7
   * - flat timing, func and shift at ss and ff
     - met in all four sessions: func ss setup +0.107 ns
       (``u_retire.out_fill[2]_reg``), hold +0.416 ns; ff hold +0.076 ns
       (``u_head0/u_tri_setup/nx4_q[20]_reg``)
     - 232
   * - clock insertion and skew at ss
     - 26,504 sinks, latest 5.130 ns (limit 5.5), skew 0.702 ns (limit
       0.8); ``core_clk_out`` 4.686 ns, -0.103 ns against all sinks' mean
     - 116
   * - port budgets
     - 96 of 96 rows within
     - 119
   * - figures
     - done
     - 11

Hand-off
--------

``make handoff`` and ``make handoff-sdc-check`` ran on R23's build at
19601db, whose hand-off takes the sign-off runs' extraction as its SPEF
(only ``flow/signoff.mk``, ``flow/ci.mk`` and documents changed after
bf50824, so no stage was out of date): 32 files, and every one of the 8
sessions matches the sign-off figures to 0.1 ps within the 1 ps allowed
(``runs/signoff/handoff_r23.txt``). On R22's build the same check with the
flow's own extraction as the hand-off SPEF had missed by up to 14.6 ps
(``runs/signoff/handoff_sdc_r22.txt``).
