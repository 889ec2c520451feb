# ouzel_hmr global route, repair and antennas

set input_db 5_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/clock.tcl
source $flow_dir/clock.tcl
source $flow_dir/repair.tcl
set_propagated_clock [all_clocks]
set_placement_padding -global -left $place(pad_sites) -right $place(pad_sites)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# layers
# The adjustments are set here and not before placement, since the placer
# reads them too and then inflates the cells.
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) \
  -clock $route(clock_min_layer)-$floorplan(max_layer)
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route is judged after repair: the stage stops when more overflow
# is left than the detailed router is given to mend, so that detailed routing
# never starts on a congested placement. The route before repair is only
# reported, since the repair moves the overflow (R14's first route had 114,
# all on the gcell row along the north edge of the bank row, y 704 to
# 711 um, where the SRAMs leave no vertical track).
proc route_and_judge {file judged} {
  global route
  tee -variable ::route_log -quiet [list global_route -congestion_iterations 50 -verbose -allow_congestion \
    -congestion_report_file $file]
  puts $::route_log
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $::route_log]
  if {[llength $totals] == 0} {
    flow::fail "global route: no congestion summary in its report"
  }
  set overflow [lindex $totals end]
  if {$judged && $overflow > $route(max_overflow)} {
    flow::fail "global route: overflow $overflow, more than $route(max_overflow), see $file"
  }
  puts "global route: overflow $overflow"
}

# global route
route_and_judge [flow::report_dir]/route_global.congestion.rpt 0
estimate_parasitics -global_routing
foreach line [flow::slack_summary $design(corners)] {
  puts "global route before repair: $line"
}

# timing repair on global-route parasitics
# Incremental global routing stops on the overflow left to the detailed
# router (GRT-0232), so the nets are routed again in full after repair.
# Scan enable is free during repair, as in the clock tree stage.
unset_case_analysis [get_ports $scan(enable)]
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $route(hold_margin)
top::clear_macros "route_global timing repair"

# slew repair on the nets over the limit
# The nets are found on global-route parasitics and repaired on placement's
# estimate with scaled wire capacitance (top::repair_nets): on global-route
# parasitics every buffer routes the design again incrementally (7 s a
# net), and repair_design over the whole top ran for over 8 minutes without
# finishing its first pass.
set slew_nets [top::slew_nets [flow::report_dir]/route_global.slew.before_repair.txt {}]
puts [top::repair_nets $slew_nets "slew repair"]
flow::constraints_after_tree $::env(SDC)
detailed_placement
route_and_judge [flow::report_dir]/route_global.repair.congestion.rpt 1

# antennas
# The SRAMs' and partitions' inputs carry gate areas from the run-time copies
# of their abstracts, so repair_antennas would see the nets into them. It
# reroutes incrementally, which stops on the overflow left to the detailed
# router (GRT-0232, after 1,235 diodes and 1,225 jumpers), so antennas are
# only checked after detailed routing for now.
flow::check_legal
global_connect
flow::check_supplies [list $pdn(power) $pdn(ground) $pdn(analog)]

estimate_parasitics -global_routing
flow::report_timing route_global $design(corners) 10
puts "route_global: [sta::max_slew_violation_count] pins over the slew limit"
flow::save $::env(OUT_DIR)/6_1_route_global.odb
