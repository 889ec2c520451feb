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

# Region buffers (trunk stages and their last stages) whose output drives
# no buffer or delay cell, that is, only clock gates, registers or macros
proc top::region_leaves {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match region_* [$inst getName]] || [$inst findITerm X] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
        incr buffers
      }
    }
    if {$buffers == 0} {
      lappend names [$inst getName]
    }
  }
  return $names
}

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
  #
  # Only a region buffer that drives no other buffer is split. In R14 and in
  # R15's first ECO the split cascaded up the trunks: the twin of a chain's
  # last stage joined the stage before it, which then had two sinks and was
  # split in turn, and its twin, placed at those sinks' centre up to 2.6 mm
  # away, hung a long wire on the short net between a levelling delay and
  # its trunk stage. Those nets crossed the line-buffer SRAMs and carried the
  # shorts that kept detailed routing from converging (R14's 39 were all on
  # region_17_core_clock_1_A_delay_1_2_net15782, the input of
  # region_17_core_clock_1, whose twin stood at 1,078 / 1,778 um).
  set region_leaves [top::region_leaves]
  set twins [flow::split_leaves {clkbuf_leaf_* far_sink_leaf_* repair_sink_leaf_*} \
    $cts(eco_leaf_limit) $cts(eco_leaf_slew) split$pass]
  incr twins [flow::split_leaves $region_leaves 1000000 $cts(eco_leaf_slew) split$pass]
  puts "eco pass $pass: $twins clock buffers split, of them [llength $region_leaves] region buffers driving no buffer"

  # A leaf's twin stands at the centre of its sinks, which can lie inside an
  # SRAM when they stand round it, so it moves to the nearest point clear of
  # the macros. A region buffer's twin stands beside the buffer: its sinks
  # (clock gates) spread along a whole row, and at their centre the twin's
  # input net would run back along the trunk.
  set boxes [clock::keepout_boxes $cts(keepout_margin)]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *_split$pass $name]} {
      continue
    }
    set original [$block findInst [string range $name 0 end-[string length _split$pass]]]
    if {[lsearch -exact $region_leaves [$original getName]] >= 0} {
      clock::place_buffer $inst {*}[flow::centre $original]
    } else {
      lassign [flow::centre $inst] x y
      clock::place_buffer $inst {*}[clock::clear_point $boxes $x $y]
    }
  }

  # setup and hold
  # Setup is repaired to a margin, since R08 ended 0.22 ns short on paths
  # that the repair saw as met.
  repair_timing -setup -setup_margin $route(eco_setup_margin) -repair_tns 100
  repair_timing -hold -hold_margin $route(hold_margin)
  top::clear_macros "eco pass $pass timing repair"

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
