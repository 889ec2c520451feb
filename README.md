# Ouzel-HMR

Ouzel-HMR is the four-head height-map rasterizer of an inline 3D inspection
controller, in sky130hd at 75 MHz. Each of four laser-line heads sends its
profiles to a hardened partition `head_raster`, which forms a triangle strip
against the previous profile, masks occluded triangles and interpolates a
height at every grid cell centre that a triangle covers. The top `ouzel_hmr`
merges the four cell streams into an 8-row band of the map in four SRAM banks,
keeps the highest height of each cell, and sends finished rows out on a 64-bit
stream. A PLL inside the block makes the core clock from a 25 MHz reference.

![Routed top level, run R22](runs/images/ouzel_hmr_r22_small.png)

The picture shows the routed top of run R22 (main): the four `head_raster`
partitions along the north edge, the four line-buffer SRAMs under them, the
four bank SRAMs along the south edge and the PLL in the south-west corner
(a larger copy is `runs/images/ouzel_hmr_r22_final.png`; release 1.1's is
`runs/images/ouzel_hmr_final.png`).

Main is signed off at both levels: one `make signoff SIGNOFF_FLAGS=--release`
(run R23, commit bf50824; later commits change the hand-off, CI and
documents, none of the inputs of a `make signoff` step) rebuilt both from an empty
build folder, and both
give SIGNOFF PASS with the release bars and the record of run R22 compared.
Every project check passes on it (scan shift of both levels, the
four-state simulation, flat timing, clock insertion and skew, the port
budgets and the figures), and `make signoff` ends with "SIGNOFF STEPS DONE:
no step failed". R23 repeats R22 byte for byte in every database, so R22's
figures and pictures are R23's. The skew over both levels is 0.702 ns against the 0.8 ns
limit, with the latest flop at 5.130 ns against 5.5. Release 1.1 (below) is the last release.

## Main

Main mends eight defects of release 1.1's RTL (frozen at f113b08) that runs
at the ports showed: points sent after an enable in mid-profile formed
triangles, four heads missed 1,100 cycles a profile on streams at other
sub-column offsets, a flush never ended when one head stopped more than 8
rows behind another and could end before its last row beats were taken, a
beat waiting on a disabled head's port held the other heads, `PLL_LOCK` read
0 right after an APB reset, and either domain's reset reached the other's
flops as an asynchronous edge. Run R21 (`runs/r21_defect_mends.rst`) gives
each cause and mend. Every defect has a test that fails on release 1.1's
RTL: runs of the sign-off bench, and for the two reset crossings a bench of
its own that looks inside the register unit (`make check-crossing-sim`).
The partition now has two traversal lanes, and the crossbar joins a head's
two cells of one word into one bank operation, so each head takes 1,026
cycles a profile on the bench's rate cases.

The partition keeps run R20's area recipe (logic mapped for area, adders for
delay, clock gates from synthesis), and its setup repair aims above zero at
placement and after the tree. Run R22 (`runs/r22_clean_signoff.rst`) built
both levels with `make signoff SIGNOFF_FLAGS=--record` (`NUM_CORES=4`,
`SIGNOFF_JOBS=8`) from an empty build folder. The partition is 33,626 cells
and 260,148 um2 at synthesis, a 734.40 um square, and signs off at setup
+0.306 ns and hold +0.064 ns, 32.72 mW (`runs/signoff/head_raster_r22.txt`).
The top on it is a die of 3147.60 x 2518.08 um (7.93 mm2, release 1.1
9.06 mm2) and signs off at setup +0.306 ns and hold +0.083 ns, 236.51 mW
(`runs/signoff/ouzel_hmr_r22.txt`). The verdict table of every step is
`runs/signoff/make_signoff_r22.txt`.

R22 needed three flow mends, each found by a run and each in its record:
the top's repairs no longer leave cells inside the SRAMs, whose legalized
buffers had pulled two nets through `u_line2` in the ECO; the partition's
synthesis now repeats byte for byte (the `submod` split had named ports in
memory order, and a first rebuild from empty stopped at routing); and the
skew stage's resize step buffers a net round the macro in its way when its
driver is already the largest. The last came during R22, whose first pass
(commit 57f8c3b, from the empty folder) stopped in the skew stage and whose
second (f00d326, the same folder) ran the skew stage and all after it. Run
R23 (`runs/r23_one_run.rst`) then ran `make signoff` once from an empty
folder at bf50824, with the release bars: every stage's database of both
levels is R22's byte for byte, the GDS files differ only in their dates, and
both sign-offs pass with R22's record compared (the partition 29 checks, the
top 31; `runs/signoff/head_raster_r23.txt`, `runs/signoff/ouzel_hmr_r23.txt`,
verdict table `runs/signoff/make_signoff_r23.txt`). `make handoff` and
`make handoff-sdc-check` ran on R23's build (`runs/signoff/handoff_r23.txt`).
Runs R19 and R20 (`runs/r19_area_by_unit.rst`, `runs/r20_area_recovery.rst`)
split release 1.1's area by unit and kind and set the partition's recipe.

## Release 1.1

Release 1.1 is commit 49de33c, tagged `v1.1`. A clean clone of the tag with
an empty build folder ran `make signoff` start to end (05:42 to 11:18 on
2026-12-25, `NUM_CORES=4`, `SIGNOFF_JOBS=8`), then `make handoff` (32 files)
and `make handoff-sdc-check` (within 10 ps in all 8 sessions), and
`signoff run --release` at both levels on what it built. Both levels give
SIGNOFF PASS (the partition 29 checks, the top 31 checks, setup +0.420 ns
and hold +0.086 ns, 246.84 mW), every project check passes, the skew among
them (0.671 ns), and both `--release` runs give SIGNOFF PASS. That record is
`runs/signoff/release_1.1_one_run.txt`. Its sign-off figures are identical
to the first record's, its netlists and the top's database are the same
byte for byte, and its GDS files differ only in time stamps.

The first record, `runs/signoff/release_1.1.txt`, came from a checkout that
moved along main from 9ade5f4 to 49de33c while the stages were built, and
gives the worst paths of both levels and what limits them. The RTL and the
partition are those of release 1.0, and the top's stages up to its slew
stage run the same flow; the top adds the skew stage
(`runs/r18_skew_stage.rst`), and the hand-off SDC files are written from the
final databases with the reference pins and SRAM derate written out
(`runs/signoff/handoff_sdc_plain_sta.txt`).

## Release 1.0

Release 1.0 is commit 680d005, tagged `v1.0`. `make signoff` ran once,
start to end, from a clean checkout of that commit with an empty build
folder (`NUM_CORES=4`, `SIGNOFF_JOBS=8`, 14:15 to 18:15 on 2026-12-24),
and `make handoff` after it built all 28 hand-off files. Its
verdict table and the sign-off summaries of both levels are the release
record, `runs/signoff/release_1.0_680d005.txt`. Both levels give SIGNOFF
PASS (the partition 29 checks, the top 31 checks), with the same figures
as runs R15 and R16 in the table below. Every project check passes but the
skew over both levels, which is open and listed in `signoff/pending`, so
`signoff run --release` was not run at the top; it passed at the partition
(`runs/signoff/head_raster_release.txt`). The design is signed off at both
levels and misses one limit of the specification, the skew (0.989 ns
against 0.8 ns). Run R17 closed the skew on a trial beside the chain, which
is not part of this release.

## Targets and results

Rows that name run R21 or R22 give main's RTL, the others release 1.1's.
Run R23 repeats R22 (the same databases, every sign-off figure equal), so
each row that names R22 holds for R23.

| target | specification | result | run, commit |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, every check, both modes, every corner (29 checks with the release bars and the record compared) | R23, bf50824; R22 and R21 with 28 (record renewed); R15 and releases 1.0 and 1.1 with 29 |
| partition worst setup / hold slack, sign-off | not negative | +0.306 / +0.064 ns (R21 +0.363 / +0.056) | R22 |
| partition power at the workload | reported | 32.72 mW (R21 33.06, R15 35.48) | R22 |
| top sign-off | SIGNOFF PASS | PASS, every check, both modes, every corner (31 checks with the release bars and the record compared) | R23, bf50824; R22 with 30 (record renewed); release 1.1 with 31 |
| top worst setup / hold slack, sign-off | not negative | +0.306 / +0.083 ns (release 1.1 +0.420 / +0.086) | R22 |
| top power at the workload | reported | 236.51 mW (release 1.1 246.84) | R22 |
| static IR drop, sum of both levels | at most 2% | VDD 0.438%, VSS 0.403%, VDDA 0.094% at the top (each under 1.5%); the partition's own in the integration notes | R22 |
| signal slew at the top, sign-off | at most 0.75 ns | 0 pins over in both modes at ss, tt and ff (worst `u_bank0.u_macro/addr0[3]`, 0.645 ns at ss) | R22 |
| clock pin slew at tt, both levels | at most 150 ps | met at both levels (`clocks` items all pass; top 121 ps) | R22 |
| port-register skew at the top | at most 0.5 ns | 0.138 ns | R22 |
| top antenna rule | no net over | 0 nets | R22 |
| flat timing, both levels, func and shift at ss and ff | no negative slack | met in all four sessions (func ss setup +0.107 ns at `u_retire.out_fill[2]_reg`, ff hold +0.076 ns; release 1.1 +0.304 / +0.078) | R22 |
| insertion delay from `u_pll/clk_out` at ss | at most 5.5 ns (the flow aims at 5.40) | 4.427 to 5.130 ns over 26,504 sinks, none over (release 1.1 4.668 to 5.339) | R22 |
| skew over both levels | at most 0.8 ns (the flow aims at 0.70) | 0.702 ns, 2 ps over the flow's aim (release 1.1 0.671 ns) | R22 |
| `core_clk_out` against the mean of every clock sink | within 0.2 ns, the flow's aim | -0.103 ns (4.686 against 4.789 ns; release 1.1 -0.116) | R22 |
| port budgets between the levels | each half within its budget | 96 of 96 group rows within | R22 |
| top global route | overflow mended by detailed routing (limit 100 after repair) | 0 before repair, 100 after, at the stage's limit; detailed routing and both ECO passes end with 0 violations | R22 |
| scan chains | 2 in each partition, 8 core and 1 APB at the top | 2 partition chains of 2,861 flops each and the top's 9 chains (8 of 3,309 flops through the partitions, 1 of 71) flushed on the final netlists | R22 |
| cycles per 512-point profile | at most 1,100 | 1,026 on the workload and on four heads at different sub-column offsets with every point valid (release 1.1 1,088 and 1,266) | R21, R22 (bench) |
| two rows of advance per profile | rate reported | 1,906 cycles a profile (release 1.1 2,041) | R21 |
| bench runs | all pass | 12 of 12 (16 of 16 items at the top, 15 at the partition), and the reset crossing bench | R22; R21 |
| line and branch coverage, all runs | at least 90% | 99.4% and 99.2% (top), 100% and 100% (partition) | R22 |
| mutants caught, top | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | R22 |
| mutants caught, partition | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | R22 |
| partition cells at synthesis | at most 34,000, the size limit (17,000 first estimated, 42,700 in the corrected plan) | 33,626 at two lanes (release 1.1 42,734 at one) | R22; R03, fafae27 |
| partition cell area at synthesis | | 260,148 um2 (release 1.1 300,710) | R22; R03 |
| partition utilization after routing, without taps and fill | | 0.651 of a 734.40 um square (each of four; release 1.1 0.587 of 788.8 um) | R22; R12 |
| top cells of its own | 14,300 in the corrected plan (11,000 first estimated) | 16,847 at synthesis by the sign-off's count (release 1.1 14,256) | R22; R04, cfeabfb |
| outline | 1.25:1, about 2.70 x 2.16 mm in the plan | 3147.60 x 2518.08 um, set by the partitions' width (release 1.1 3365.2 x 2692.2 um) | R22; R04, R12 |
| channels between partitions | at most 30 um | 30.00 um | R12, 9ae498c |
| channel between the SRAM rows | about 115 um by track count | 117.30 um | R12, 9ae498c |
| top die area | at most 9,060,000 um2 (goal) | 7.926 mm2 (release 1.1 9.060) | R22 |

Timing figures of the top count its own paths with the partition's timing
view. Flat timing across both levels, with every instance's extracted
parasitics, is the project's own check (`make check-flat-timing`).

### Closed and open

Closed: the specification and interface specification, the reference model
and its cases, the RTL of both levels with the mends of R21, the PLL's views, the bench
with its throughput figure, coverage and mutants, the constraints of both
modes and levels, the partition from RTL to a signed-off GDS (R15), the top
to a signed-off GDS with its scan chains through the partitions (R16), the
clock skew over both levels with the skew stage in the chain (R18e, 0.671 ns
against 0.8), flat timing and every port budget (R18e), and plain hand-off
constraints (`make handoff`, `make handoff-sdc-check`), all on release
1.1's RTL; on main's RTL, both levels to signed-off GDS from an empty build
folder in one `make signoff` with the release bars and every project check
passing (R23, equal to R22), and the hand-off with its SDC check (R23).

Open (the records of runs R12 to R22 in `runs/` give the causes and
attempts):

* The top's Liberty views give the head and row ports no arcs, since the
  PLL makes their clock inside the block (the integration notes say how to
  time them), and `write_timing_model` writes other values into the two
  arcs of `core_clk_out` against itself from the same database and
  constraints: R22 and R23 differ there and nowhere else in the views.
* The repair's rule for cells inside a macro (`top::clear_macros`) moves
  them through the side nearest their pins, which can leave a macro
  crossing with one driver: it left `net14233` at 0.81 ns of slew, mended by
  the skew stage's step that buffers a net half way round the macro (R22).
  A rule that counts the way round would serve the ECO and slew stages
  better. The top's global route after repair ended at an overflow of 100,
  the stage's limit.
* The partition's way out of a global-route antenna iteration that stops on
  congestion has not been exercised (R22's netlist did not stop).
* `duplicates` lists R21's crossing bench and script as repeating the
  sign-off bench and `scripts/xsim.sh`; neither is merged. The copy of
  `clock::blocked` in the top's repair is gone (bf50824, built in R23).
* The wider rate sweep of R21 came from a scratch bench and is not
  repeatable from the repository.
* A head that is idle when `HEAD_EN` falls holds no row at once, while beats
  transferred at the two edges after the fall still drain, so such a beat's
  cell can reach a row that has retired and be dropped as late (R21). The
  interface specification allows it.
* The reset crossings' safety after an APB reset rests on synchronizer
  lengths (the core sees the request fall before it sees the APB reset end),
  shown by the crossing bench and not proved (R21).

* The partitions' clock pins are not all within 0.05 ns of one another:
  the skew stage's last estimate puts them at 2.830, 2.763, 2.773 and
  2.860 ns (`u_head0` to `u_head3`, R22), a spread of 0.097 ns. The latest
  chains (`u_head2`, `u_head3`) have no level cell, no delay cell adds less
  than about 0.2 ns at ss, and the stage does not make a chain faster by
  its drivers, layers or route.
* The `record` check failed in R15 on the count of excepted endpoints (530
  against 552; R13 538), which moved from build to build; it was renewed
  after R15 and passed unchanged in R16. The count includes every antenna
  diode that the two reset bounds (`set_max_delay -from rst_n` and
  `apb_presetn`, with no `-to`) reach, two for each diode and mode, so it
  moves with the diodes on the reset nets (`runs/excepted_endpoints.rst`,
  shown on the release database; the older builds' databases are gone, so
  for them the cause is inferred).
* The partition's final netlist is proved equal to its synthesized one
  (`equiv`), but its match with the RTL (`rtl`) is not a full proof: 369 of
  17,182 compare points, registers of `u_cell_traverse`, rest on 20,000
  random cycles (R22, as R21; release 1.0 367 of 16,705). The top's `rtl` check
  gives no such note.
* The partition is twice its first estimated size, so the outline is wider
  than the plan's 2.70 mm (runs R03 and R22).
* Two top and two partition mutants survive, each explained in
  `tb/README.rst` (R21; the same four in R22).
* The excepted-endpoint count can still move with the diodes on the reset
  nets (see above; 548 in R22's renewed record); the reset bounds were not
  given a `-to` list.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's self-test and checks that the committed
test cases equal the generator's output. At each level, the partition
(`signoff/head_raster.toml`) and the top (`signoff/ouzel_hmr.toml`), it runs
`signoff run --only lock,design,bench,coverage` and `signoff run --only
mutants`, so the bench, coverage and mutants of both levels are judged on
every landing. It runs the four-state reset simulation and the reset
crossing simulation, each with its self-test. It then takes the partition through synthesis, floorplan, power
grid and placement with its floorplan, flow and scan shift checks, writes the
partition's views, takes the top through synthesis, floorplan, power grid and
placement with its scan chains and floorplan check, and runs the early
sign-off on both placed levels. Each of the project's own checks has a
self-test that feeds it a bad input and expects it to fail. The bench
and coverage of both levels run side by side; the mutants, the flow and the
two simulations with their self-tests run side by side after them; the
partition's early sign-off runs beside the top's flow, and the top's after
its placement. From a clean clone it took 26 min 46 s alone at e76eddc on
this 15-core machine, and 26 min 57 s at 6d2c3c9 beside run R23 (27 min 52 s
at 94fcb0c, before the bench and
early sign-offs ran side by side, beside R23 too; 30 min 14 s alone at
54b8a70), which misses CI's aim of 20 min. The flow is the long chain: the
partition through placement and its views, then the top through placement
(829 to 910 s in those CI runs; a trial of that stage at 8 threads beside
R23 took 767 s, and R22's at 4 threads 723 s, so more threads do not
shorten it), then the top's early sign-off.
Before the partition's coverage and mutants and the crossing bench joined,
CI took 16 min 7 s at 75e6f95.

Routing, GDS and the full sign-off are outside CI; R23's `make signoff`
from an empty build folder took 4 h 36 min on this machine (`NUM_CORES=4`,
`SIGNOFF_JOBS=8`).
`make signoff` runs every step from a clean checkout and prints a table of
verdicts: both levels to GDS, the views, `signoff run` on each level, then the
own checks (scan shift on both final netlists, the four-state simulation,
flat timing, clock insertion and skew, the port budgets and the figures).
A step whose miss is listed in `signoff/pending` under its own key counts as open, not failed.

| command | what it does |
|---|---|
| `make ci` | everything CI runs |
| `make head-finish`, `make head-views` | partition to GDS, and its abstract and timing views |
| `make top-finish`, `make top-abstract` | top to GDS on the partition's views, and its own views |
| `make top-slew` | slew, antenna and hold repair of the routed top before finish (R16) |
| `make signoff` | every level rebuilt and signed off, then the own checks |
| `make handoff` | GDS, LEF, Liberty, logical and physical netlists, SPEF and plain SDC (one per mode and sign-off corner, reference pins and SRAM derate written out) of both levels and the PLL views with their generator in `build/handoff`; its SPEF is the sign-off runs' extraction, so it follows them |
| `make handoff-sdc-check` | reads each hand-off SDC with the hand-off netlist, Liberty and SPEF in a stock OpenSTA session without the sign-off tool, and holds its worst slacks to the sign-off figures within 1 ps |
| `make handoff-sdc-selftest`, `make handoff-sdc-check-selftest` | the SDC writer and the check on bad inputs (after `make handoff`) |
| `scripts/worst_paths.sh LEVEL` | the worst setup path at ss and hold path at ff of each mode, from a level's sign-off reports |
| `make check-flat-timing` | both levels flat, extracted, every mode at ss and ff |
| `make check-clock-insertion` | insertion delay from `u_pll/clk_out` and skew over every register and SRAM clock pin of both levels |
| `make check-scan-head`, `make check-scan-top` | scan shift simulation of the partition and of the top with its partitions |
| `make check-crossing-sim`, `make check-crossing-sim-selftest` | white-box simulation of the register unit's reset crossings on `rtl/`, and its runs on two copies of the RTL with a broken crossing or request flop, which must fail |
| `make top-port-budgets` | each partition port group's budget against the routed top and the partition's own slack |
| `make top-clock-leaves LATEST_NS=...` | the top's clock arrivals by clock driver against the skew window whose late edge is the flat check's latest sink (a measurement) |
| `make top-skew` | clock skew repair of the routed top after the slew stage, in two passes and a resize step |
| `make top-slew-correlation` | extracted slew of the top's worst nets beside the global-route and placement estimates (a measurement) |
| `make checks`, `make checks-selftest` | the own checks and their bad-input runs |
| `python3 model/make_cases.py` | regenerates every test case in `tests/cases/` |
| `signoff run signoff/ouzel_hmr.toml --only bench` | the bench at the top |

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, Verilator, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Icarus Verilog, Python 3 and
the sky130A kit with its SRAM macros (`$PDK_ROOT`). Build output goes to
`build/`.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, floorplan, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `ip/ouzel_pll/` | the PLL's abstract, Liberty views, simulation model and their generator |
| `model/` | bit-exact reference model, workload and case generator |
| `tests/cases/` | generated test cases; `tests/floorplan/` a bad input for the floorplan check |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of each mode and level |
| `flow/` | implementation flow: Tcl library, per-level scripts, CI make file |
| `scripts/` | the own checks: floorplan, scan shift, four-state simulation, flat timing, clock insertion, figures (the port budgets and the slew correlation are in `flow/ouzel_hmr/`) |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | runs table and run records |
