# head_raster repair on the routed database

source flow/lib/setup.tcl
source flow/lib/eco.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/lib/place.tcl
source flow/lib/pdn.tcl
flow::settings $::env(SETTINGS)
set out $::env(OUT_DIR)
set corners [list $design(slow) $design(fast)]
set_thread_count $route(threads)

set ::clock_tree_built 1
flow::load $out/5_route.odb $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) \
  -clock $route(clock_min_layer)-$floorplan(max_layer)
dict for {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# extracted parasitics
define_process_corner -ext_model_index 0 X
file mkdir $out/eco
foreach corner $corners {
  extract_parasitics -ext_model_file [flow::rc_rules_file $corner]
  write_spef $out/eco/before.$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out/eco/before.$corner.spef
}
foreach line [flow::slack_summary $corners] {
  puts "eco before: $line"
}
report_check_types -max_slew -max_capacitance -violators > [flow::report_dir]/eco.drv_before.txt

# cells as routed
set block [ord::get_db_block]
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# electrical repair
# Detailed routing made a few nets longer than the global route planned,
# so their drivers are resized against the extracted load.
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5

# clock leaves
# Leaves of 50 registers within 100 um gave 1,009 clock pins over the 150 ps
# slew limit at tt once routed (run R12). A leaf with more than 30
# registers, or with more than 0.21 ns of extracted clock slew at ss, gets a
# twin on the same input, which takes the half of its registers farther
# from it. A
# leaf of 26 registers still reached 162 ps at tt (run R13), and ss reads
# about 1.6 times tt on these pins.
set twins [flow::split_leaves clkbuf_leaf_* 30 0.21 twin]
flow::connect_supplies VPWR VGND
puts "eco: $twins clock leaves split"

# timing repair
# The smaller partition of run R20 left the route stage below zero at ss, so
# setup and then hold are repaired once the leaves are split. The margin
# covers the estimate on the rerouted nets: repaired to +0.023 ns, run R20's
# trial ended at -0.141 ns.
set setup_margin 0.15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route(hold_margin)

# Only new and resized cells move. Repair marks its new buffers PLACED like
# the routed cells, so the cells to hold come from the list taken above.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed $name]
      && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
flow::unlock $held

# Nets of new, resized or moved cells are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
      lappend touched $net
    }
  }
}
puts "eco: [llength $touched] nets of changed cells"
global_route -end_incremental

# With only the touched nets' wires removed, the router found no access to
# a new buffer's input under the wires of other nets (DRT-0073), so every
# signal wire goes and the router works from the kept guides.
if {[llength $touched] > 0} {
  set signal_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend signal_nets $net
    }
  }
  flow::destroy_wires $signal_nets
  detailed_route -output_drc [flow::report_dir]/eco_drc.rpt -droute_end_iter 64 -verbose 1
  for {set round 1} {$round <= $route(antenna_rounds)} {incr round} {
    set violations [check_antennas -report_file [flow::report_dir]/eco_antenna_$round.txt]
    puts "eco antenna round $round: $violations nets over the ratio"
    if {$violations == 0} {
      break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $route(antenna_margin)
    detailed_placement
    detailed_route -output_drc [flow::report_dir]/eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
  }
}
set violations [check_antennas -report_file [flow::report_dir]/eco_antenna.txt]
puts "eco: $violations nets over the antenna ratio"
flow::check_legal
flow::save $out/5_2_eco.odb
