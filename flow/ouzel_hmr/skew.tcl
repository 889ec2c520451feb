# ouzel_hmr skew repair of the routed top (a trial stage, not in the chain)
#
# Run R16's flat check measured 0.989 ns of skew over both levels against
# 0.8: the top's earliest sinks at 4.497 ns, u_head2's registers at 5.486 ns
# (make top-clock-leaves lists the top's drivers by arrival). Each clock
# driver of the top with a sink earlier than the window's floor (LATEST_NS
# less the skew limit, plus SKEW_MARGIN) gets a delay cell in front of its
# input, beside it, so that it still drives its sinks as routed; the cell is
# the fastest of a list that brings its earliest sink over the floor without
# its latest passing LATEST_NS less SKEW_MARGIN. Arrivals are the late rise
# at ss on the parasitics extracted from the input database. Hold is then
# repaired as the slew stage's hold step does, the new cells are legalized
# with every other cell locked, their nets routed again, and diode rounds
# follow. It reads 6_5_hold.odb and its parasitics slew/hold.CORNER.spef
# and writes 6_6_skew.odb.

foreach name {LATEST_NS SKEW_NS SKEW_MARGIN} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    puts "SKEW FAILED: $name is not set to a number"
    exit 1
  }
}
# A second pass reads the first one's output and the parasitics extracted
# from it (finish's): INPUT_DB, SPEF (CORNER for each corner), OUTPUT_DB, TAG.
set input_db [expr {[info exists ::env(INPUT_DB)] ? $::env(INPUT_DB) : "6_5_hold.odb"}]
set output_db [expr {[info exists ::env(OUTPUT_DB)] ? $::env(OUTPUT_DB) : "6_6_skew.odb"}]
set tag [expr {[info exists ::env(TAG)] ? $::env(TAG) : "skew"}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/eco.tcl
source $flow_dir/../lib/clock.tcl
source $flow_dir/antenna_lib.tcl
set_propagated_clock [all_clocks]
set out $::env(OUT_DIR)
set block [ord::get_db_block]
set_thread_count $route(eco_threads)
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) \
  -clock $route(clock_min_layer)-$floorplan(max_layer)
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
define_process_corner -ext_model_index 0 X
foreach corner $design(corners) {
  set spef [string map [list CORNER $corner] [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$out/slew/hold.CORNER.spef"}]]
  if {![file readable $spef]} {
    flow::fail "skew: no parasitics $spef"
  }
  read_spef -corner $corner $spef
}
set slow $design(slow)
set margin $::env(SKEW_MARGIN)
set floor [expr {$::env(LATEST_NS) - $::env(SKEW_NS) + $margin}]
set ceiling [expr {$::env(LATEST_NS) - $margin}]
# in front of a driver, the fastest first; behind a driver that also drives
# the forwarded clock's buffer or another clock cell, a cell strong enough
# for its sinks' clock pin slew takes only the sinks
set sink_candidates {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set candidates {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
foreach line [flow::slack_summary $design(corners)] {
  puts "skew before: $line"
}

# STEP resize: the driver of each net with a pin over the SDC's slew limit
# at ss (on the parasitics read above) gets the next larger size of its
# cell, for diodes that a pass's antenna rounds added; only the resized
# cells move, and their nets are routed again.
if {[info exists ::env(STEP)] && $::env(STEP) eq "resize"} {
  set report [flow::report_dir]/${tag}_slew.txt
  report_check_types -max_slew -violators > $report
  set drivers {}
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [file dirname [get_full_name $other]]
        if {[get_property [get_cells $cell] ref_name] in [list $design(sram) $design(partition) $design(pll)]} {
          continue
        }
        if {$cell ni $drivers} {
          lappend drivers $cell
        }
      }
    }
  }
  close $channel
  set record [top::cell_record]
  global_route -start_incremental
  foreach cell $drivers {
    set master [get_property [get_cells $cell] ref_name]
    if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
      flow::fail "skew resize: no size in $master of $cell"
    }
    set larger ""
    foreach next {2 3 4 6 8 12 16} {
      if {$next > $size && [get_lib_cells -quiet */$stem$next] ne ""} {
        set larger $stem$next
        break
      }
    }
    if {$larger eq ""} {
      flow::fail "skew resize: no larger cell than $master for $cell"
    }
    replace_cell $cell $larger
    puts "skew resize: $cell $master -> $larger"
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $record [$inst getName]]
        && [lindex [dict get $record [$inst getName]] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  flow::unlock $held
  set touched [top::touched_nets $record {}]
  global_connect
  global_route -end_incremental
  flow::destroy_wires $touched
  puts "skew resize: [llength $drivers] drivers resized, [llength $touched] nets routed again"
  detailed_route -output_drc [flow::report_dir]/${tag}_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
  set violations [top::antenna_rounds $tag]
  puts "skew resize: $violations nets over the antenna ratio"
  global_connect
  flow::check_supplies [list $pdn(power) $pdn(ground) $pdn(analog)]
  flow::check_legal
  flow::save $out/$output_db
  puts "skew resize: done"
  exit
}

# the top's register and SRAM clock pins by the cell that drives their net
set gate_cells {}
foreach cell [get_cells -quiet * -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"] {
  lappend gate_cells [get_full_name $cell]
}
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    flow::fail "skew: [get_full_name $pin] has no arrival"
  }
  return $value
}
set sinks_of [dict create]
set sink_pins [all_registers -clock core_clk -clock_pins]
foreach cell [get_cells -quiet * -filter "ref_name == $design(sram)"] {
  foreach port {clk0 clk1} {
    lappend sink_pins [get_pins [get_full_name $cell]/$port]
  }
}
foreach pin $sink_pins {
  set cell [file dirname [get_full_name $pin]]
  if {[lsearch -exact $gate_cells $cell] >= 0} {
    continue
  }
  if {[get_property [get_cells $cell] ref_name] eq $design(partition)} {
    continue
  }
  set driver ""
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set driver [file dirname [get_full_name $other]]
  }
  if {$driver eq ""} {
    flow::fail "skew: no driver for [get_full_name $pin]"
  }
  if {![dict exists $sinks_of $driver] || [lsearch -exact [dict get $sinks_of $driver] $pin] < 0} {
    dict lappend sinks_of $driver $pin
  }
}
proc window {pins} {
  set values [lmap pin $pins {arrival $pin}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set early {}
dict for {driver driver_sinks} $sinks_of {
  lassign [window $driver_sinks] low high
  if {$low < $floor} {
    lappend early [list $low $high $driver]
  }
}
set early [lsort -real -index 0 $early]
puts "skew: floor [format %.3f $floor] ns, ceiling [format %.3f $ceiling] ns, [llength $early] drivers below the floor"

set record [top::cell_record]
global_route -start_incremental
set added {}
set short {}
set index 0
foreach row $early {
  lassign $row low high driver
  set inst [$block findInst $driver]
  set input [lindex [get_pins -of_objects [get_cells $driver] -filter "direction == input"] 0]
  set output [lindex [get_pins -of_objects [get_cells $driver] -filter "direction == output"] 0]
  set output_net [get_nets -of_objects $output]
  set sink_pins [dict get $sinks_of $driver]
  set others [llength [get_pins -of_objects $output_net -filter "direction == input"]]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set name ${tag}_delay_$index
  if {$others > [llength $sink_pins]} {
    set list $sink_candidates
    set loads [lmap pin $sink_pins {get_full_name $pin}]
    insert_buffer -buffer_cell [lindex $list 0] -net [get_full_name $output_net] -load_pins $loads \
      -location $location -buffer_name $name -net_name ${name}_net
    set probe [lindex $sink_pins 0]
  } else {
    set list $candidates
    insert_buffer -buffer_cell [lindex $list 0] -net [get_full_name [get_nets -of_objects $input]] \
      -load_pins [list [get_full_name $input]] -location $location -buffer_name $name -net_name ${name}_net
    set probe $input
  }
  # the cell's name as the tool gave it: the driver of the probe pin's new net
  set name ""
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $probe] -filter "direction == output"] {
    set name [file dirname [get_full_name $other]]
  }
  if {$name eq "" || $name eq $driver || [$block findInst $name] eq "NULL"
      || [[[$block findInst $name] getMaster] getName] ne [lindex $list 0]} {
    flow::fail "skew: no delay cell at $driver"
  }
  set chosen ""
  foreach cell $list {
    replace_cell $name $cell
    lassign [window [dict get $sinks_of $driver]] new_low new_high
    if {$new_low >= $floor} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq "" || $new_high > $ceiling} {
    lappend short $driver
  }
  puts [format "skew: %-60s %7.3f to %7.3f ns -> %7.3f to %7.3f ns with %s" $driver $low $high $new_low $new_high \
    [string map {sky130_fd_sc_hd__ ""} [expr {$chosen eq "" ? "[lindex $list end] (short)" : $chosen}]]]
  lappend added $name
  incr index
}
if {[llength $short] > 0} {
  puts "skew: WARNING [llength $short] drivers not brought into the window: $short"
}
foreach line [flow::slack_summary $design(corners)] {
  puts "skew after insertion: $line"
}
set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin $route(hold_margin)
puts "skew hold: [expr {[llength [$block getInsts]] - $cells}] cells added"
foreach line [flow::slack_summary $design(corners)] {
  puts "skew after hold repair: $line"
}

# only the new and resized cells move
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $record [$inst getName]]
      && [lindex [dict get $record [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
flow::unlock $held
set touched [top::touched_nets $record {}]
global_connect
global_route -end_incremental
flow::destroy_wires $touched
puts "skew: [llength $touched] nets routed again"
detailed_route -output_drc [flow::report_dir]/${tag}_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
set violations [top::antenna_rounds $tag]
puts "skew: $violations nets over the antenna ratio"
global_connect
flow::check_supplies [list $pdn(power) $pdn(ground) $pdn(analog)]
flow::check_legal
flow::save $out/$output_db
puts "skew: done, [llength $added] delay cells"
