R22 Both levels rebuilt from an empty build folder and signed off
================================================================

R22 builds both levels of main's RTL (run R21's mends) from an empty build
folder with ``make signoff SIGNOFF_FLAGS=--record`` (``NUM_CORES=4``,
``SIGNOFF_JOBS=8``) and renews the record of both levels from it. It took
three flow mends on the way, each found by a run; the first two came before
the build that gives the figures below, the third during it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what happened
   * - top ECO trial on R21's partition (R21's build, the top from its
       global route on)
     - b553cd4
     - with repair cells kept out of the macros, both ECO passes' detailed
       routes ended with no violation and every antenna round converged;
       through antenna, slew, skew and finish it ended at +0.392 ns setup
       at ss and +0.088 ns hold at ff (flow figures); a sign-off of that
       top passed 28 checks and failed only ``record`` and two checks that
       look for the partition's own sign-off, which that trial did not have
   * - first ``make signoff`` from an empty build folder
     - d520267
     - the partition's routing stopped with GRT-0232 in its third global
       route antenna iteration; its synthesized netlist differed from
       R21's in 14,707 lines with the same cell count
   * - R22, first pass: ``make signoff`` from an empty build folder
     - 57f8c3b
     - the partition built and its views written; the top built through
       its slew stage; the skew stage's resize step stopped on
       ``net14233``, whose driver was already a ``clkbuf_16``
   * - R22, second pass: ``make signoff`` in the same build folder
     - f00d326
     - every stage up to the top's slew stage up to date by its stamps
       (the same input contents); the skew stage, finish, views, both
       sign-offs and the project checks ran again

Between 57f8c3b and f00d326 only ``flow/ouzel_hmr/skew.tcl`` changed
(and documents), and the skew stage is the first that reads it, so the
second pass gives what one ``make signoff`` at f00d326 from an empty folder
would give, if every stage repeats. Synthesis was shown to repeat byte for
byte (below). Run R23 (``runs/r23_one_run.rst``) then ran ``make signoff``
once from an empty folder at one commit and gave every database of this run
again, byte for byte.

Mends
-----

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - shown by
   * - the top's ECO routed two nets through ``u_line2``'s macro (125
       shorts after its second pass in R21's trial)
     - slew repair puts buffers on the net's Steiner tree, which crosses
       the SRAMs: in the ECO's first pass 163 of the 194 new cells stood
       inside a macro, and legalization took them to the nearest row, often
       the macro's south edge, with no vertical layer over the turned SRAM
       to reach their pins
     - ``top::clear_macros`` (``flow/ouzel_hmr/repair.tcl``) moves a cell
       inside a macro out through the side that gives the shortest wire to
       its nets' pins, after each slew and timing repair of the global
       route, ECO and slew stages
     - the trial above; R22's ECO moved 173 and 37 cells and both passes'
       detailed routes ended with no violation
   * - two syntheses of the same RTL gave different partition netlists
     - ``submod`` names a new port after a wire with a private name in the
       order of the wires' addresses in memory
     - the wires at the carry cells get public names first, in the module's
       own order, and the design is sorted after the split
       (``flow/synth.tcl``)
     - two syntheses run side by side, and R22's, wrote the same netlist
       byte for byte (33,626 cells, 260,148 um2); the top's synthesis
       already repeated (R21's netlist again)
   * - the partition's global-route antenna iterations stopped with
       GRT-0232
     - each iteration routes its changed nets again incrementally, and
       that route stops where the diodes leave overflow
     - the iterations run one at a time; one that stops on congestion ends
       them, the design is routed globally again with the overflow
       allowed, and the rounds after detailed routing take the rest
       (``flow/head_raster/route.tcl``)
     - not exercised: R22's netlist ran all five iterations without
       congestion (498, 118, 61, 31 and 20 diodes)
   * - the skew stage's resize step stopped: no larger cell than
       ``clkbuf_16`` for ``wire14257``
     - ``net14233`` ran from a ``clkbuf_16`` in the read column between
       ``u_bank2`` and ``u_bank3`` to a buffer just west of ``u_bank2``
       (the slew stage's repair buffer, moved out of the bank), routed
       round the bank through the 19 um south of the core on met1 and
       met2, 0.81 ns of slew at ss
     - a driver of the largest size gets a ``buf_12`` half way along the
       shorter way round the macro between it and its one load
       (``flow/ouzel_hmr/skew.tcl``)
     - R22's second pass: ``skew_detour_1`` at 2294.00 / 709.60 um in the
       channel; extracted by hand before the pass, 0.23 ns at the old load
       and no pin over the slew or capacitance limit

``top::clear_macros`` leaves a net that crosses a macro with one driver on
the crossing, which is what left ``net14233`` over the limit; a rule that
counts the way round the macro (as the skew step now does) would serve the
ECO and slew stages better, and is not yet in them.

Partition
---------

The partition's stages in R22's first pass (``NUM_CORES=4``):

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup ss, ns
     - hold ff, ns
   * - synthesis (33,626 cells, 260,148 um2)
     - 49
     - 
     - 
   * - floorplan (a 734.40 um square), grid
     - 8
     - 
     - 
   * - placement
     - 246
     - +0.192
     - -0.203 (before the tree)
   * - clock tree
     - 209
     - +0.447
     - +0.088
   * - global route after repair and diodes, then detailed route
     - 2,310
     - -0.627 (global-route estimate)
     - +0.081
   * - ECO, extracted, before repair
     - 1,776
     - +0.282
     - +0.077
   * - finish (flow's final figures)
     - 102
     - +0.304
     - +0.065

Detailed routing ended with no violation; two antenna rounds after it (14
nets, then none) and two in the ECO (1, then none) left no net over the
ratio. ``signoff run signoff/head_raster.toml --record`` (step
``signoff-head`` of the second pass) gives SIGNOFF PASS, 28 checks, with the
record renewed (``runs/signoff/head_raster_r22.txt``): setup +0.306 ns at
ss, hold +0.064 ns at ff, 32.72 mW at the workload, 340,860 um2 of cells
routed on 539,340 um2 of die, 1.164 m of wire. The ``rtl`` check notes that
369 of 17,182 compare points rest on 20,000 random cycles, as in R21.
Mutants: the same two survivors (9 and 20). Picture:
``runs/images/head_raster_r22_final.png`` (cells coloured by unit).

Top
---

The top's stages (``NUM_CORES=4``; the ECO and later stages at 8
threads); the first pass ran synthesis to slew, the second the skew stage
and finish:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup ss, ns
     - hold ff, ns
     - notes
   * - synthesis, floorplan, grid
     - 52
     - 
     - 
     - die 3147.60 x 2518.08 um (7.93 mm2)
   * - placement
     - 723
     - +0.853
     - -0.380 (before the tree)
     - 
   * - clock tree
     - 194
     - +0.327
     - +0.083
     - 
   * - global route and repair
     - 333
     - -2.423 (global-route estimate)
     - +0.074
     - overflow 0 before repair, 100 after (the stage's limit is 100);
       135 of the slew repair's cells moved out of macros
   * - detailed route
     - 739
     - 
     - 
     - 0 violations
   * - ECO, two passes
     - 3,454
     - -1.563 extracted before pass 1, +0.301 before pass 2
     - +0.050, +0.060
     - pass 1: 141 nets repaired, 244 cells, 173 moved out of macros; pass
       2: 28 nets, 49 cells, 37 moved out; every detailed route and antenna
       round ended with no violation; 0 nets over the antenna ratio
   * - antenna
     - 134
     - 
     - 
     - 0 nets over the ratio
   * - slew
     - 813
     - +0.309
     - +0.083
     - 11 nets repaired; ``net14233`` left at 0.81 ns (see above)
   * - skew
     - 890
     - +0.424 (before resize)
     - +0.083
     - estimate 4.423 to 5.063 ns, 0.641 ns of skew; ``skew_detour_1`` on
       ``net14233``
   * - finish (flow's final figures)
     - 140
     - +0.423
     - +0.083
     - 

Picture: ``runs/images/ouzel_hmr_r22_final.png``.

``signoff run signoff/ouzel_hmr.toml --record`` (step ``signoff-top`` of
the second pass) gives SIGNOFF PASS, 30 checks, with the record renewed
(``runs/signoff/ouzel_hmr_r22.txt``): setup +0.306 ns at ss (``row_ready``
to ``u_retire.out_fill[2]_reg``), hold +0.083 ns at ff, 236.51 mW at the
workload (release 1.1: 246.84), no pin over the slew limit (worst
``u_bank0.u_macro/addr0[3]``, 0.645 ns at ss), clock pin slew 121 ps at tt,
port-register skew 0.138 ns, static IR drop VDD 0.438%, VSS 0.403% and
VDDA 0.094%, no net over the antenna ratio, DRC and LVS clean with the
partition's own sign-off standing for its inside. 16,847 cells of its own at
synthesis, 246,690 um2 of cells routed, 2.167 m of wire, and 548 excepted
endpoints (release 1.1: 530).

Project checks
--------------

Every step of the second pass passed, and ``make signoff`` ended with
"SIGNOFF STEPS DONE: no step failed" (``runs/signoff/make_signoff_r22.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time (s)
   * - scan shift, partition's final netlist
     - 2 chains of 2,861 flops, 512 bits each, no error
     - 244
   * - scan shift, top with its partitions
     - 9 chains (8 of 3,309 flops, 2,861 of them in a partition; 1 of 71),
       no error
     - 1,493
   * - four-state reset simulation
     - no control output unknown from 11,457.2 to 16,790.6 ns
     - 6
   * - flat timing, func and shift at ss and ff
     - met in all four sessions: func ss setup +0.107 ns
       (``u_retire.out_fill[2]_reg``), hold +0.416 ns; ff hold +0.076 ns
       (``u_head0/u_tri_setup/nx4_q[20]_reg``)
     - 279
   * - clock insertion and skew at ss
     - 26,504 sinks from 4.427 to 5.130 ns (limit 5.5), skew 0.702 ns (limit
       0.8; the flow aims at 0.70); ``core_clk_out`` 4.686 ns, -0.103 ns
       against all sinks' mean
     - 144
   * - port budgets
     - 96 of 96 rows within
     - 135
   * - figures
     - partition utilization 0.651 without taps and fill; top 0.076 of the
       core less macros
     - 15

The flat check's worst setup endpoint is the sign-off's worst at the top
(``u_retire.out_fill[2]_reg``, +0.306 ns there); the 0.199 ns between the two
figures was not examined.
