R16 The top's slew stage joins the chain
========================================

R16 takes R15's top after its ECO (``6_2_eco.odb``, flow commit 1c3cb00;
the partition is R15's) through the antenna stage again, now on the
procedures it shares with the new stage (the same single buffer at
``u_head0/cfg_step_limit[12]`` and no net over the ratio, as in R15), then
through a new stage between the antenna stage and finish, ``make top-slew``
(``flow/ouzel_hmr/slew.tcl``), and signs it off. Every run used ``NUM_CORES=4`` (eight threads in the
routers, as the settings pin).

The stage
---------

Its sessions, each in a process of its own:

1. ``STEP=extract`` on ``6_3_antenna.odb``: parasitics at ss and ff
   (``slew/before.*.spef``), and the pins over 0.75 ns: 154 on 3 nets
   (``net13532`` into ``u_head2/lb_rdata[6]``, ``net13533`` into
   ``u_head0/lb_rdata[6]``, ``region_15_core_clock``), as R15's sign-off
   found.
2. ``STEP=repair``: every routed cell held; ``region_15_core_clock_4``
   gets a twin beside it that takes the farther half of its sinks; the 15
   signal nets over 0.65 ns lose their 306 antenna diodes and are repaired
   on the scaled wire estimate (8 buffers); the repeater chains in front of
   ``u_head2`` and ``u_head3``'s ``scan_in`` pins (14, 10, 10 and 10
   repeaters) come off and those 4 nets are repaired once on the flow's own
   estimate (24 buffers); 188 kept diodes are renumbered (below); new and
   resized cells are legalized; 71 nets are routed again (0 violations);
   diode rounds inside an incremental global route (7, 2, 2, 1, 0 nets over
   the ratio).
3. ``STEP=extract`` on ``6_4_slew.odb``: 0 pins over the slew limit; setup
   +0.292 ns at ss, hold +0.003 ns at ff.
4. ``STEP=hold``: hold repaired to the ECO's margin (0.08 ns) on those
   parasitics: 20 endpoints under the margin, 2 hold buffers, 17 cells in
   all, 34 nets routed again, no net over the antenna ratio.
5. ``STEP=extract`` on ``6_5_hold.odb``: 0 pins over the slew limit, setup
   +0.292 ns at ss, hold +0.223 ns at ss and +0.070 ns at ff.

Faults found on the way
-----------------------

* The crash of R15's trial: ``repair_antennas`` names a new diode
  ``ANTENNA_<n>`` from the first free number on and does not look again, so
  the gaps that the removed diodes left made it create a name that a kept
  diode held. ``dbInst::create`` then returned no instance and the repair
  stopped with Signal 11 in ``RepairAntennas::setDiodeLoc``. The
  highest-numbered kept diodes now take the free numbers (188 renames), and
  the stage's record of routed cells follows them, so their nets count as
  untouched. R15's guess had renamed all 5,152 kept diodes without updating
  that record, which made the stage route 1,290 nets again.
* With the crash gone, diode rounds as the ECO runs them (``repair_antennas``
  then ``detailed_route``) left the new diodes' pins unrouted: DRT-0206 with
  "pin not visited" on the nets that got diodes, in a session of its own
  and in the repair's session alike. After an incremental global route has
  ended, new pins get no guides. Each round now runs inside an incremental
  global route with the placed cells held, and routes the nets of new or
  moved cells again (``top::antenna_rounds`` in
  ``flow/ouzel_hmr/antenna_lib.tcl``, which the antenna stage now shares).
* The placement check then failed on 9 overlaps (DPL-0033): drivers that the
  repair had upsized were held where they stood. Resized cells now move in
  the legalization with the new ones.
* The scan-input nets, repaired on the scaled estimate like the listed
  nets, got about 13 buffers each again; on the flow's own estimate, 6.
* The clock twin made ``region_15_core_clock``'s leaves 0.12 ns earlier at
  ff (``region_15_core_clock_4`` 0.347 to 0.225 ns), which left 0.003 ns of
  hold from ``u_xbar.g_head[2].fifo_col[1][1]_reg`` (region 15) to
  ``u_xbar.g_head[3].fill[1]_reg/SCD`` (region 14). The hold step repairs it
  on extracted parasitics.

* Not mended: ``global_route -end_incremental -congestion_report_file
  FILE`` did not write FILE; each call wrote its congestion report into the
  working folder under a garbled name (seven such files from the antenna and
  slew stages of this run, deleted by hand). The scripts still pass the
  option, so a build leaves such files in the checkout's root; they are not
  part of the project.

Commits 0f06fd6 (the stage in the chain) and 8e789b8 (the hold step, and
finish reading ``6_5_hold.odb``) carry these fixes. A first sign-off of
the top without the hold step was stopped once the hold figure was known.

Sign-off of the top (commit 8e789b8)
------------------------------------

``make signoff-top`` on the finished top: SIGNOFF FAIL with 30 checks
passing. ``electrical`` passed every item (0 pins over the slew,
capacitance and fanout limits in both modes at ss, tt and ff) and failed
only on its pending row, which was then removed (commit 8316b59). A second
``make signoff-top`` on the same databases gave **SIGNOFF PASS, 31 checks**
(``runs/signoff/ouzel_hmr_func_shift.txt``). ``record`` passed without
renewal (excepted endpoints 530, as recorded). Figures, the same in both
runs:

* setup +0.437 ns, hold +0.069 ns (R15 +0.435 / +0.075);
* power at the workload 246.75 mW (R15 246.72);
* static IR drop VDD 0.433% (7.79 mV at ``u_bank2``), VSS 0.403%, VDDA
  0.094%, each against 1.5%;
* the worst slew at the SRAMs' address pins, which ``[[timing.macro_pin]]``
  holds to the SDC's 0.75 ns in place of the view's 0.04 ns:
  ``u_bank0.u_macro/addr0[2]`` 0.605 ns at ss, 0.375 ns at tt;
* drc, lvs, antenna, routing, clocks, slack, crossings, gatesim, equiv,
  bench, coverage and mutants pass (``runs/signoff/ouzel_hmr_func_shift.txt``).

The partition's sign-off is R15's (SIGNOFF PASS, 29 checks); its databases
did not change.

Project checks (``runs/signoff/r16_project_checks.txt``)
--------------------------------------------------------

* Port budgets: 96 rows, none over. ``u_head2``'s ``scan_in`` setup at ss
  is 7.601 ns against 10.000 (R15 10.246); ``u_head3``'s 8.253 (R15 9.862).
* Flat timing passes in all four sessions: func ss setup +0.232 / hold
  +0.223 ns, func ff hold +0.070 ns, shift ss setup +6.298 ns, shift ff
  hold +0.070 ns.
* Clock insertion 4.497 to 5.486 ns (limit 5.5 met); skew 0.989 ns against
  0.8, a listed miss (R12 1.412, R13 0.985, R15 0.985: the top's earliest
  sinks ``u_regs.read_data_q[13]``, the ``lb_rdata`` registers and
  ``u_line0``'s port 0 at about 4.50 ns, ``u_head2``'s registers at
  5.486 ns). The check now also reports the forwarded clock: ``core_clk_out``
  leaves its buffer at 5.362 ns, +0.392 ns after the top registers' mean
  (4.970 ns) and +0.128 ns after the mean of all sinks (5.234 ns).
* Scan shift of the top's 9 chains through the partitions passes on the
  final netlist.
* Figures: die 3365.20 x 2692.16 um (9.060 mm2), 30.00 um between
  partitions, 117.30 um between the SRAM rows.
* ``make handoff`` wrote all 28 files (both levels' GDS, LEF, Liberty at
  three corners, logical and physical netlists, SPEF at two corners, SDC of
  both modes, and the PLL's views with their generator).

Record
------

R16 closes ``electrical`` and the port budgets at the top, and the top signs
off. Skew stays the one listed miss of the project's checks.
