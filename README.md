# Ouzel-HMR

Ouzel-HMR is the four-head height-map rasterizer of an inline 3D inspection
controller, in sky130hd at 75 MHz. Each of four laser-line heads sends its
profiles to a hardened partition `head_raster`, which forms a triangle strip
against the previous profile, masks occluded triangles and interpolates a
height at every grid cell centre that a triangle covers. The top `ouzel_hmr`
merges the four cell streams into an 8-row band of the map in four SRAM banks,
keeps the highest height of each cell, and sends finished rows out on a 64-bit
stream. A PLL inside the block makes the core clock from a 25 MHz reference.

![Routed top level](runs/images/ouzel_hmr_final.png)

Both levels are routed to GDS. The partition signs off (SIGNOFF PASS in runs
R06 and R11). The top's latest full sign-off run is R11, a rebuild of R10 from
the committed files with equal figures: SIGNOFF OPEN, 29 checks pass, and the
two that it misses (clocks, electrical) stand in `signoff/pending` with their
figures. The picture shows the routed
top of run R10, with the four partitions along the north edge, the line-buffer SRAMs
under them and the four bank SRAMs along the south edge.

The RTL is frozen at commit f113b08. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

| target | specification | result | run, commit |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 28 checks, both modes, every corner | R11, a834686 (R06, 0bfee31: 27 checks) |
| partition worst setup / hold slack, sign-off | not negative | +0.620 / +0.075 ns | R06, 0bfee31 |
| partition power at the workload | reported | 38.08 mW | R06, 0bfee31 |
| top sign-off | SIGNOFF PASS | OPEN: 29 checks pass (drc, lvs, routing, antenna, slack, gatesim, equiv, power, ir, levels, record among them); clocks and electrical stand in `signoff/pending` | R11, a834686 (same flow as R10) |
| top worst setup / hold slack, sign-off | not negative | +0.128 / +0.075 ns | R10, 7401d80 |
| top power at the workload | reported | 256.7 mW | R10, 7401d80 |
| flat timing, both levels, func and shift at ss and ff | no negative slack | func ss setup -0.221 ns on 27 row output registers, hold met everywhere | R10, 7401d80 |
| insertion delay from `u_pll/clk_out` at ss | at most 5.5 ns | 4.453 to 5.862 ns | R10, 7401d80 |
| skew over both levels | at most 0.8 ns | 1.409 ns | R10, 7401d80 |
| top global route | no overflow | 46, mended by detailed routing | R09, 3fccca6 |
| scan chains | 2 in each partition, 8 core and 1 APB at the top | 9 chains of 3,142 to 3,144 and 69 flops, all flushed on the final netlists | R10, 7401d80 |
| workload cycles per 512-point profile | at most 1,100 | 1,088 | R02, 5b58df1 |
| two rows of advance per profile | rate reported | 2,041 cycles a profile | R02, 5b58df1 |
| bench runs | all pass | 12 of 12 (16 of 16 items) | R02, 76c7747 |
| line and branch coverage, all runs | at least 90% | 99.2% and 98.6% (top), 99.7% and 99.0% (partition) | R07, R06 |
| mutants caught, top | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | R10, 7401d80 |
| mutants caught, partition | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | R06, 0bfee31 |
| partition cells | 17,000 planned | 42,734 (2.5 times the plan) | R03, fafae27 |
| partition utilization after routing, without taps and fill | | 0.599 of a 788.8 um square (each of four) | R06, R07 |
| top cells of its own | 11,000 planned | 14,269 at synthesis | R04, cfeabfb |
| outline | 1.25:1, about 2.70 x 2.16 mm in the plan | 3365.2 x 2692.2 um, set by the partitions' width | R04, R07 |
| channels between partitions | at most 30 um | 30.00 um | R07, 75e6f95 |
| channel between the SRAM rows | about 115 um by track count | 117.30 um | R07, 75e6f95 |
| top die area, utilization of the core less macros | | 9.060 mm2, 0.054 | R10, 7401d80 |

Timing figures of the top count its own paths with the partition's timing
view. Flat timing across both levels, with every instance's extracted
parasitics, is the project's own check (`make check-flat-timing`).

### Closed and open

Closed: the specification and interface specification, the reference model
and its cases, the RTL of both levels (frozen), the PLL's views, the bench
with its throughput figure, coverage and mutants, the constraints of both
modes and levels, the partition from RTL to a signed-off GDS, and the top to
a routed GDS with its scan chains through the partitions.

Open:

* The top's sign-off misses (runs R10 and R11, both in `signoff/pending`): slew on
  about 150 long top nets (217 pins at ss) and clock pin slew at tt on 4
  register pins. An ECO trial in run R11 moved eight such registers onto
  nearer leaves but stopped in its second pass (EST-0104) and has no
  sign-off run, so the flow keeps R10's ECO (`runs/r11_rebuild.rst`).
* Clock insertion delay (5.86 ns against 5.5) and skew over both levels
  (1.41 ns against 0.8), which need a faster tree inside the partition
  (run R10). Flat timing misses setup on the row output registers by
  0.22 ns, because it counts their port budget from the mean clock over both
  levels.
* The partition is 2.5 times its planned size, so the outline is wider than
  the plan's 2.70 mm (run R03).
* Two top and five partition mutants survive, each explained in run R02.
* `make signoff` ran from a clean checkout of 17122aa in one go (every step
  ran, 2 h 53 min on 4 cores, `runs/signoff/make_signoff_clean_17122aa.txt`);
  the top flow has changed since (R09, R10), and that version has run stage
  by stage on the build folder.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's self-test and checks that the committed
test cases equal the generator's output, runs the bench and coverage at both
levels and the mutants through `signoff`, and runs the four-state reset
simulation. It then takes the partition through synthesis, floorplan, power
grid and placement with its floorplan, flow and scan shift checks, writes the
partition's views, takes the top through synthesis, floorplan, power grid and
placement with its scan chains and floorplan check, and runs the early
sign-off on both placed levels. Each of the project's own checks has a
self-test that feeds it a bad input and expects it to fail. From a clean
checkout it took 16 min 7 s on this 15-core machine (commit 75e6f95).

Routing, GDS and the full sign-off take about two hours and are outside CI.
`make signoff` runs every step from a clean checkout and prints a table of
verdicts: both levels to GDS, the views, `signoff run` on each level, then the
own checks (scan shift on both final netlists, the four-state simulation,
flat timing, clock insertion and skew, and the figures). A step whose miss is
listed in `signoff/pending` under its own key counts as open, not failed.

| command | what it does |
|---|---|
| `make ci` | everything CI runs |
| `make head-finish`, `make head-views` | partition to GDS, and its abstract and timing views |
| `make top-finish`, `make top-abstract` | top to GDS on the partition's views, and its own views |
| `make signoff` | every level rebuilt and signed off, then the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and the PLL views in `build/handoff` |
| `make check-flat-timing` | both levels flat, extracted, every mode at ss and ff |
| `make check-clock-insertion` | insertion delay from `u_pll/clk_out` and skew over every register and SRAM clock pin of both levels |
| `make check-scan-head`, `make check-scan-top` | scan shift simulation of the partition and of the top with its partitions |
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
| `scripts/` | the own checks: floorplan, scan shift, four-state simulation, flat timing, clock insertion, figures |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | runs table and run records |
