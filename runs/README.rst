Runs
====

Each run that decided something has a record beside this file. Figures come
from the run named in the record, on the commit it names. Timing before the
clock tree uses ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS ss (ns)
     - TNS ss (ns)
     - hold ss / ff (ns)
     - overflow
     - DRC
     - area
     - commit
   * - R01
     - both
     - synthesis (plain count)
     - 
     - 
     - 
     - 
     - 
     - 36,619 cells (partition, LANES 2); 8,536 (top)
     - ba1c6f5, b7d1eef
   * - R02
     - top bench
     - RTL simulation, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 5b58df1
   * - R03
     - head_raster
     - placement
     - +0.418
     - 0
     - +0.281 / +0.045
     - not run
     - not run
     - 42,734 cells, 300,710 um2, 788.8 um square
     - fafae27
   * - R04
     - ouzel_hmr
     - placement, global route
     - +1.128
     - 0
     - +0.535 / +0.132
     - 294
     - not run
     - 14,269 cells of its own, die 3365.2 x 2692.2 um
     - cfeabfb
   * - R05
     - head_raster
     - clock tree; global route and antenna repair (trial)
     - -0.217 after the tree; -19.4 at global route
     - -2.469 after the tree
     - +0.474 / +0.088
     - 12,108 (settings' adjustments); 1,168 (0.2)
     - not reached
     - 43,236 instances, 370,002 um2 (61%) after the tree
     - 257ed1f
   * - R06
     - head_raster
     - GDS, sign-off (SIGNOFF PASS)
     - +0.620
     - 0
     - +0.425 / +0.076 (flow); +0.075 worst at sign-off
     - 0
     - clean (signoff drc, lvs, antenna)
     - 362,520 um2 of cells in 622,210 um2, 62% after routing
     - 0bfee31
   * - R07
     - ouzel_hmr
     - GDS, sign-off (SIGNOFF FAIL, misses in ``signoff/pending``)
     - -1.792 at sign-off (+0.341 before the ECO stage)
     - -15.451 (flow, final)
     - +0.187 / +0.028 (flow); +0.017 worst at sign-off
     - 17 at global route
     - lvs clean; 1 drc marker, 3 routing markers, 4 antenna nets
     - 210,570 um2 of the top's own cells in a 3365.2 x 2692.2 um die
     - 75e6f95
   * - R08
     - ouzel_hmr
     - GDS, sign-off (SIGNOFF FAIL, misses in ``signoff/pending``)
     - -0.223 at sign-off
     - -0.141 (flow, final)
     - +0.106 / +0.009 (flow); -0.008 at tt at sign-off
     - 17 at global route
     - lvs clean; 1 drc marker, 3 routing markers, 8 antenna nets
     - 211,135 um2 of the top's own cells
     - d011e8f
   * - R09
     - ouzel_hmr
     - GDS, sign-off (SIGNOFF FAIL)
     - +0.038 at sign-off
     - 0 (flow, final)
     - -0.021 at tt at sign-off
     - 46 at global route
     - lvs and drc clean; 0 routing markers, 4 antenna nets
     - 213,984 um2 of the top's own cells
     - 3fccca6
   * - R10
     - ouzel_hmr
     - GDS, sign-off (SIGNOFF FAIL, misses in ``signoff/pending``)
     - +0.128 at sign-off
     - 0 (flow, final)
     - +0.273 / +0.077 (flow); +0.075 at sign-off
     - 46 at global route (R09's)
     - lvs and drc clean; 0 routing markers, 0 antenna nets
     - 215,779 um2 of the top's own cells
     - 7401d80
   * - R11
     - both
     - rebuild of R06 and R10 to GDS, sign-off (partition SIGNOFF PASS, top SIGNOFF OPEN)
     - +0.620 / +0.128 at sign-off
     - 0 (flow, final)
     - +0.075 / +0.075 at sign-off
     - as R06 and R10
     - lvs and drc clean at both levels
     - as R06 and R10
     - a834686
   * - R12
     - both
     - partition clock tree rebuilt, top tree levelling, antenna stage; GDS and sign-off of both levels (partition SIGNOFF PASS, top SIGNOFF FAIL on ``record`` only, renewed after; ``electrical`` and ``clocks`` open)
     - +0.799 / +0.080 at sign-off
     - 0 at sign-off; flow's own final report -0.052 at the top (``row_ready``)
     - +0.063 / +0.088 at sign-off
     - 31 before repair, 34 after (top)
     - lvs, drc, routing and antenna clean at both levels
     - 354,769 um2 of cells in the partition, 218,018 um2 of the top's own
     - 22ac69a (partition), 9ae498c (top)

   * - R13
     - both
     - partition port budgets by group, partition GDS and sign-off (R13c: SIGNOFF PASS); top clock tree from planned trunks and slew repair at global route, top through global route
     - +0.419 (partition) at sign-off
     - 0 at sign-off (partition)
     - +0.069 (partition) at sign-off
     - top 66 before repair
     - lvs, drc, routing and antenna clean (partition)
     - 356,620 um2 of cells in the partition
     - 5ccffb7 (partition), 0a4899a (top)
   * - R14
     - both
     - partition port buffers at their pins and configuration hold budget, GDS and sign-off (SIGNOFF PASS); top ECO leaf splitting and slew repair on the scaled estimate; top through global route, its ECO left 122 to 223 shorts (not converged)
     - +0.439 (partition) at sign-off
     - 0 at sign-off (partition)
     - +0.076 (partition) at sign-off
     - top 114 before repair, 76 after
     - lvs, drc, routing and antenna clean (partition)
     - 356,770 um2 of cells in the partition
     - 9c18bb9 (partition), 9631d65 (top)
   * - R15
     - both
     - both levels rebuilt from synthesis (partition as R14, SIGNOFF PASS); top ECO splits only region buffers that drive no buffer, routes clean; top to GDS and sign-off (FAIL: 28 checks pass, ``clocks`` only on a stale pending row, ``record`` on excepted endpoints, ``electrical`` open on 3 nets)
     - +0.435 (top), +0.439 (partition) at sign-off
     - 0 at sign-off
     - +0.075 (top), +0.076 (partition) at sign-off
     - top 114 before repair, 76 after
     - lvs, drc, routing and antenna clean (both)
     - 222,248 um2 of the top's own cells, 356,766 um2 in the partition
     - 9c18bb9 (partition), 1c3cb00 (top)
   * - R16
     - top
     - slew stage in the chain on R15's top after its ECO: diodes renumbered (the antenna repair crash), diode rounds inside incremental global routes, 15 nets repaired, the far scan-input repeater chains rebuilt, hold repaired on extracted parasitics; top SIGNOFF PASS (31 checks; a first run failed only on the stale ``electrical`` pending row), port budgets all met
     - +0.437 (top) at sign-off
     - 0 at sign-off
     - +0.069 (top) at sign-off
     - as R15
     - lvs, drc, routing and antenna clean
     - 222,178 um2 of the top's own cells
     - 9c18bb9 (partition), 8e789b8 (top)
   * - R17
     - top (trial beside the chain)
     - skew repair on R16's routed top: delay cells in front of the top's early clock drivers in two passes, one driver resized; flat skew 0.759 ns (passes), flat timing, port budgets and scan shift pass; sign-off beside the chain: 30 checks pass, ``record`` fails on the added cell area (not renewed for a trial)
     - +0.400 (flow, final)
     - 0 (flow, final)
     - +0.223 / +0.081 (flow, final)
     - as R15
     - 0 detailed-route violations, 0 antenna nets (flow)
     - 60 clock cells and 1 hold cell added to R16's top
     - a9e5432, 72ce895
   * - release 1.0
     - both
     - ``make signoff`` and ``make handoff`` once from a clean checkout, empty build folder: both levels SIGNOFF PASS (29 and 31 checks), every project check passes but the skew (open, listed); 28 hand-off files; netlists byte-identical to R15's and R16's (``runs/signoff/release_1.0_680d005.txt``)
     - +0.439 (partition), +0.437 (top) at sign-off
     - 0 at sign-off
     - +0.076 (partition), +0.069 (top) at sign-off
     - as R15
     - lvs, drc, routing and antenna clean (both)
     - as R15 and R16
     - 680d005
   * - R18a to R18e
     - top
     - the clock skew stage in the chain after the slew stage (``runs/r18_skew_stage.rst``): level cells out on late partition chains, late top groups and ``core_clk_out``, delay cells in front of early top drivers, two passes and a resize step; R18e flat skew 0.671 ns, insertion 5.339 ns, flat timing and port budgets pass; R18c (a delay cell on a partition's clock pin) 0.709 ns, R18d stopped
     - +0.201 (flow, final)
     - 0 (flow, final)
     - +0.299 / +0.086 (flow, final)
     - as R15
     - 0 detailed-route violations, 0 antenna nets (flow)
     - 223,549 um2 of the top's own cells (R18e)
     - 692e232 to df4264e
   * - release 1.1
     - both
     - ``make signoff`` at 49de33c in one checkout that built both levels from empty along main (``runs/signoff/release_1.1.txt``): both levels SIGNOFF PASS (29 and 31 checks), every project check passes (skew 0.671 ns); ``make handoff`` 32 files, ``make handoff-sdc-check`` within 8.3 ps
     - +0.439 (partition), +0.420 (top) at sign-off
     - 0 at sign-off
     - +0.076 (partition), +0.086 (top) at sign-off
     - as R15
     - lvs, drc, routing and antenna clean (both)
     - as R15 and R18e
     - 49de33c
   * - release 1.1, one run
     - both
     - a clean clone of ``v1.1``: ``make signoff`` start to end, ``make handoff``, ``make handoff-sdc-check`` and ``signoff run --release`` at both levels (``runs/signoff/release_1.1_one_run.txt``); all pass, figures identical to the first record, netlists equal, GDS equal but for time stamps
     - +0.439 (partition), +0.420 (top) at sign-off
     - 0 at sign-off
     - +0.076 (partition), +0.086 (top) at sign-off
     - as R15
     - lvs, drc, routing and antenna clean (both)
     - as release 1.1
     - 49de33c
   * - R19
     - both
     - release 1.1's cell area by unit and kind at synthesis and after routing (``runs/r19_area_by_unit.rst``, ``make area-report``)
     - 
     - 
     - 
     - 
     - 
     - partition 300,710 um2 at synthesis, 369,003 routed; top's own cells 113,159 and 223,549
     - 243f8a6
   * - R20
     - partition
     - area recipe, adders apart, clock gates from synthesis; tree from a row of pin buffers without padding; ECO timing repair (``runs/r20_area_recovery.rst``); routed and finished; a second ECO round -0.722 ns; the top on it routed (die 3082.32 x 2465.86 um), its ECO's second pass stopped on DRT-0352
     - -0.749 (flow, final)
     - -5.53 (flow, final)
     - +0.414 / +0.068 (flow, final)
     - 0 (global route 60.5%)
     - 0 detailed-route violations, 0 antenna nets (flow)
     - 32,258 cells and 249,594 um2 at synthesis, 339,637 um2 routed, a 718.08 um square
     - 4574011

   * - R21
     - both
     - eight RTL defects mended, two traversal lanes and joined bank operations, each with a failing test (``runs/r21_defect_mends.rst``); partition routed, finished and signed off with the record renewed; the top routed on it, its ECO stopped on a port in the slew list and is being rebuilt
     - +0.363 (partition, sign-off)
     - 0
     - +0.407 / +0.056 (partition, sign-off)
     - 0 (partition); top 72 before repair, 100 after
     - 0 (partition)
     - 33,503 cells and 259,688 um2 at synthesis, 341,785 um2 routed, a 731.68 um square; top 17,035 cells of its own, die 3136.72 x 2509.38 um
     - 790c03b
   * - R22
     - both
     - ``make signoff`` from an empty build folder, in two passes (57f8c3b, then f00d326 in the same folder after the skew stage's mend), with the record renewed; repair cells kept out of the macros, repeatable partition synthesis (``runs/r22_clean_signoff.rst``); both levels SIGNOFF PASS
     - +0.306 (partition), +0.306 (top), sign-off
     - 0
     - +0.064 / +0.083 (partition / top at ff, sign-off)
     - 0 (partition); top 0 before repair, 100 after
     - 0 (both)
     - 33,626 cells and 260,148 um2 at synthesis, 340,860 um2 routed, a 734.40 um square; top 16,847 cells of its own, 246,690 um2 routed, die 3147.60 x 2518.08 um
     - f00d326
   * - R23
     - both
     - one ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder at one commit, with R22's record compared (``runs/r23_one_run.rst``); every database the same as R22's byte for byte; both levels SIGNOFF PASS (29 and 31 checks), every project check passes; hand-off and its SDC check on the build
     - +0.306 (partition), +0.306 (top), sign-off
     - 0
     - +0.064 / +0.083 (partition / top at ff, sign-off)
     - 0 (partition); top 0 before repair, 100 after
     - 0 (both)
     - as R22
     - bf50824

RTL freeze
----------

The RTL was frozen at commit f113b08 for runs R06 to R20 and both releases.
Run R21 changed it to mend eight defects that tests at the ports showed
(``runs/r21_defect_mends.rst``). Later RTL changes need a reason from a
report, a review or a failing test.
