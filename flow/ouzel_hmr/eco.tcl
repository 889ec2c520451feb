# ouzel_hmr repair on the routed database

set input_db 6_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/eco.tcl
source $flow_dir/../lib/clock.tcl
source $flow_dir/clock.tcl
source $flow_dir/repair.tcl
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
  # Taken before repair, so that the cells it adds and the twin leaves are
  # legalized together.
  set routed [dict create]
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [[$inst getMaster] getName]
  }

  # slew repair
  # The nets over route(eco_slew_list) on the extracted parasitics are
  # repaired on the scaled wire estimate (top::repair_nets); the list stops
  # short of the SDC's limit since the antenna diodes added after the repair
  # put up to 0.06 ns more on a net (R13). Weak repeaters are kept out: a
  # clkbuf_1 at the west edge of u_bank2 drove 1 mm of wire over the banks
  # with 5.1 ns of slew, and clkbuf_2 repeaters left 2.9 ns.
  set nets [top::slew_nets [flow::report_dir]/eco.slew_pass$pass.txt $route(eco_slew_list)]
  puts [top::repair_nets $nets "eco pass $pass slew repair"]
  flow::constraints_after_tree $::env(SDC)
  foreach corner $design(corners) {
    read_spef -corner $corner $out/eco/pass$pass.$corner.spef
  }

  # clock leaves
  # In R13 this stage moved the registers of each leaf over 0.23 ns of
  # extracted slew at ss onto neighbouring leaves: 449 registers moved, some
  # leaves took up to 63 registers, and 348 clock pins ended over the 150 ps
  # limit at tt. Instead a leaf with more than cts(eco_leaf_limit) sinks or
  # more than cts(eco_leaf_slew) of clock slew at ss gets a twin on its
  # input, which takes the half of its sinks farther from it; a region
  # buffer driving clock gates is split on slew alone. ss reads about 1.6
  # times tt on these pins, so 0.21 ns at ss is about 130 ps at tt.
  set twins [flow::split_leaves {clkbuf_leaf_* far_sink_leaf_* repair_sink_leaf_*} \
    $cts(eco_leaf_limit) $cts(eco_leaf_slew) split$pass]
  incr twins [flow::split_leaves region_* 1000000 $cts(eco_leaf_slew) split$pass]
  puts "eco pass $pass: $twins clock buffers split"

  # A twin stands at the centre of its sinks, which lies inside an SRAM when
  # they stand round it: in R14 the twin of region_17_core_clock_1 was left
  # inside u_line1, and its input net made every short of the first pass.
  # So each twin moves to the nearest point clear of the macros.
  set boxes [clock::keepout_boxes $cts(keepout_margin)]
  foreach inst [$block getInsts] {
    if {[string match *_split$pass [$inst getName]]} {
      lassign [flow::centre $inst] x y
      clock::place_buffer $inst {*}[clock::clear_point $boxes $x $y]
    }
  }

  # setup and hold
  # Setup is repaired to a margin, since R08 ended 0.22 ns short on paths
  # that the repair saw as met.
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
