# ouzel_hmr repair on the routed database

set input_db 6_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/eco.tcl
source $flow_dir/clock.tcl
set_propagated_clock [all_clocks]
set out $::env(OUT_DIR)
set block [ord::get_db_block]
set_thread_count $route(eco_threads)

set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) \
  -clock $route(clock_min_layer)-$floorplan(max_layer)
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Each pass repairs on parasitics extracted from the routing before it,
# routes again and adds antenna diodes. In R09 one pass left 349 slew pins at
# ss, on long nets that the diodes of its antenna rounds had loaded, and two
# hold misses, so a second pass repairs those on the new routing.
define_process_corner -ext_model_index 0 X
file mkdir $out/eco
set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__buf_2}

proc eco_pass {pass} {
  global design route pdn out block cts

  # extracted parasitics
  foreach corner $design(corners) {
    extract_parasitics -ext_model_file [flow::rc_rules_file $corner]
    write_spef $out/eco/pass$pass.$corner.spef
  }
  foreach corner $design(corners) {
    read_spef -corner $corner $out/eco/pass$pass.$corner.spef
  }
  foreach line [flow::slack_summary $design(corners)] {
    puts "eco pass $pass before: $line"
  }
  report_check_types -max_slew -max_capacitance -violators > [flow::report_dir]/eco.drv_pass$pass.txt

  # cells as routed
  # Taken before the clock sinks move, so that a leaf buffer added for them
  # is legalized with the repair's cells.
  set routed [dict create]
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [[$inst getMaster] getName]
  }

  # clock sinks
  # Registers that repair or legalization left far from their leaf go to a
  # nearer leaf of the same clock, judged on the extracted slew. The tree
  # stage's leaves of 16 registers come to 0.16 to 0.23 ns at ss once
  # extracted, and the tree stage's 0.20 ns moved 555 registers here, so the
  # ECO holds them to 0.23 ns, about 145 ps at tt against the limit of 150.
  clock::adopt_far_sinks {clkbuf_leaf_* far_sink_leaf_* repair_sink_leaf_* eco*_sink_leaf_*} \
    $cts(sink_reach) 0.23 $cts(leaf_buffer) eco${pass}_sink_leaf

  # A clock buffer whose loads all moved is taken out: its net kept only the
  # driver, which got no routing guide, and the detailed router stopped on
  # it (DRT-0222).
  set emptied 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    if {[$driver findITerm X] ne "NULL" && [[$driver findITerm X] getNet] eq $net} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr emptied
    }
  }
  puts "eco pass $pass: $emptied clock buffers left without loads removed"

  # repair
  # Weak repeaters are kept out: this repair times the nets that it makes
  # without parasitics, so a clkbuf_1 at the west edge of u_bank2 drove 1 mm
  # of wire over the banks with 5.1 ns of slew, and clkbuf_2 repeaters left
  # 2.9 ns. For the same reason setup is repaired to a margin, since R08
  # ended 0.22 ns short on paths that the repair saw as met.
  repair_design -slew_margin $route(eco_margin) -cap_margin $route(eco_margin)
  repair_timing -setup -setup_margin $route(eco_setup_margin) -repair_tns 100
  repair_timing -hold -hold_margin $route(hold_margin)

  # Only new and resized cells move, and the routed cells are held.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed $name]
        && [dict get $routed $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  flow::unlock $held
  global_connect
  flow::check_supplies [list $pdn(power) $pdn(ground) $pdn(analog)]
  flow::check_legal

  # routing again
  # Incremental global routing stops on the overflow that the detailed
  # router mends (GRT-0232), so the whole design is routed again from new
  # guides.
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file [flow::report_dir]/eco.congestion.rpt
  set signal_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend signal_nets $net
    }
  }
  flow::destroy_wires $signal_nets
  detailed_route -output_drc [flow::report_dir]/eco_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1

  # antennas
  # Repair at global route stopped on the overflow, so the diodes go in
  # after detailed routing, and the router runs again each round.
  for {set round 1} {$round <= $route(antenna_rounds)} {incr round} {
    set violations [check_antennas -report_file [flow::report_dir]/eco_antenna_${pass}_$round.txt]
    puts "eco pass $pass antenna round $round: $violations nets over the ratio"
    if {$violations == 0} {
      break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $route(antenna_margin)
    detailed_placement
    global_connect
    detailed_route -output_drc [flow::report_dir]/eco_drc_${pass}_$round.rpt -droute_end_iter $route(end_iteration) -verbose 1
  }
}

eco_pass 1
eco_pass 2
set violations [check_antennas -report_file [flow::report_dir]/eco_antenna.txt]
puts "eco: $violations nets over the antenna ratio"
flow::check_legal
flow::save $out/6_2_eco.odb
