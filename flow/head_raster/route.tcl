# head_raster routing

source flow/lib/setup.tcl
source flow/lib/report.tcl
flow::settings $::env(SETTINGS)
set out $::env(OUT_DIR)
set corners [list $design(slow) $design(fast)]
set_thread_count $route(threads)

set ::clock_tree_built 1
flow::load $out/4_cts.odb $::env(SDC)
set_propagated_clock [all_clocks]
set_placement_padding -global -left $place(pad_sites) -right $place(pad_sites)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# layers
# The adjustments are set here and not before placement, since the placer
# reads them too and inflates the cells by them.
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) \
  -clock $route(clock_min_layer)-$floorplan(max_layer)
dict for {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
global_route -congestion_report_file [flow::report_dir]/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
foreach line [flow::slack_summary $corners] {
  puts "groute before repair: $line"
}

# repair on global route parasitics
# The padding is dropped here: legalizing repair buffers with one site a
# side failed on cells of the dense traversal logic (DPL-0036).
set_placement_padding -global -left 0 -right 0
global_route -start_incremental
repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin)
repair_timing -setup -setup_margin $route(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $route(hold_margin)
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
foreach line [flow::slack_summary $corners] {
  puts "groute after repair: $line"
}

# antennas
# Electrical repair above keeps a margin, since the diodes load their nets:
# without one, five pins ended 0.08 ns over the slew limit at ss.
#
# Each iteration routes the nets it changed again incrementally, and that
# route stops with GRT-0232 where the diodes leave overflow: a clean rebuild
# of run R21's partition stopped so in its third iteration (583, 221 and 87
# diodes). The iterations therefore run one at a time; one that stops on
# congestion ends them, the design is routed globally again with the
# overflow allowed, and what is left goes to the rounds after detailed
# routing.
for {set iteration 1} {$iteration <= 5} {incr iteration} {
  if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $route(antenna_margin)} message]} {
    puts "groute antenna iteration $iteration stopped: $message"
    detailed_placement
    global_route -congestion_report_file [flow::report_dir]/congestion_antenna.rpt -allow_congestion -verbose
    break
  }
}
flow::check_legal
estimate_parasitics -global_routing
flow::report_timing groute $corners 10
flow::save $out/5_1_groute.odb

# detailed route
detailed_route -output_drc [flow::report_dir]/route_drc.rpt -droute_end_iter 64 -verbose 1

# Nets that the detailed router took longer than the global route planned
# can break the antenna rule again, so diodes go on them and the router runs
# once more.
for {set round 1} {$round <= $route(antenna_rounds)} {incr round} {
  set violations [check_antennas -report_file [flow::report_dir]/route_antenna_$round.txt]
  puts "route antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $route(antenna_margin)
  detailed_placement
  detailed_route -output_drc [flow::report_dir]/route_drc_$round.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file [flow::report_dir]/route_antenna.txt
flow::save $out/5_route.odb
