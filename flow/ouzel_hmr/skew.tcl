# ouzel_hmr clock skew repair on the routed top, after the slew stage
#
# The window is the one that the partitions set: their clk pins' routed
# arrivals plus the internal clock tree latency of their timing view, with
# the SDC's late derate on it, since the flat check derates the partitions'
# own cells too. Run R16's flat check put the top's registers at 4.497 to
# 5.407 ns and u_head2's at up to 5.486 ns, for 0.989 ns of skew against 0.8.
#
# STEP pass first makes late clock branches faster: the tree stage levels
# groups by estimate with delay cells in front of a buffer (clock::level,
# named *_delay_<round>_<n>), and once routed some of those groups are the
# latest. A partition chain later than the target (the latest chain that has
# no such cell) and a top group later than the window's ceiling lose delay
# cells, or get faster ones, and then the cells left are set to the size
# that brings the group latest within its bound; core_clk_out is brought to
# the partitions' middle the same way. Every top clock driver with a sink
# before the window's floor then gets a delay cell in front of its input, as
# run R17 did beside the chain. Hold is repaired, only new and resized cells
# move, their nets are routed again, and diode rounds follow. Arrivals are
# the late rise at ss, on parasitics extracted from the input database; a
# removed cell's net keeps its input side's parasitics, so each pass is
# followed by an extraction and the next pass corrects what that missed.
#
# A pass reads INPUT_DB and its parasitics SPEF (CORNER standing for each
# corner, under OUT_DIR) and writes OUTPUT_DB. STEP extract writes the
# parasitics of INPUT_DB into skew/TAG.CORNER.spef.
# STEP resize upsizes the driver of each net over the SDC's slew limit, for
# diodes that a pass's antenna rounds added; a driver of the largest size
# instead gets a buffer on its net round the macro in its way.

set step $::env(STEP)
set input_db $::env(INPUT_DB)
set tag $::env(TAG)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/eco.tcl
source $flow_dir/../lib/clock.tcl
source $flow_dir/clock.tcl
source $flow_dir/antenna_lib.tcl
set_propagated_clock [all_clocks]
set out $::env(OUT_DIR)
set block [ord::get_db_block]

if {$step eq "extract"} {
  top::write_parasitics $out/skew $tag
  foreach line [flow::slack_summary $design(corners)] {
    puts "skew $tag: $line"
  }
  exit
}

set_thread_count $route(eco_threads)
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) \
  -clock $route(clock_min_layer)-$floorplan(max_layer)
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
define_process_corner -ext_model_index 0 X
foreach corner $design(corners) {
  set spef $out/[string map [list CORNER $corner] $::env(SPEF)]
  if {![file readable $spef]} {
    flow::fail "skew: no parasitics $spef"
  }
  read_spef -corner $corner $spef
}
set output_db $out/$::env(OUTPUT_DB)
foreach line [flow::slack_summary $design(corners)] {
  puts "skew $tag before: $line"
}

# A driver that is already the largest of its kind gets a buffer on its
# net instead, at the middle of the shorter way round the macro that lies
# between it and its one load. No layer crosses a turned SRAM, so such a net
# is routed round it: in run R22, net14233 ran from a clkbuf_16 in the read
# column between u_bank2 and u_bank3 to a buffer just west of u_bank2
# through the 19 um south of the core, about 1.5 mm on met1 and met2, with
# 0.81 ns of slew at ss. Returns 0 when the driver has more than one load or
# no macro lies on the straight line to its load.
proc detour_buffer {cell number} {
  global route
  set block [ord::get_db_block]
  set inst [$block findInst $cell]
  set net [flow::output_net $inst X]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  lassign [flow::centre $inst] dx dy
  lassign [flow::centre [$load getInst]] lx ly
  set boxes {}
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
      set box [$macro getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set crossed ""
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set k 1} {$k < 100} {incr k} {
      set x [expr {$dx + ($lx - $dx) * $k / 100.0}]
      set y [expr {$dy + ($ly - $dy) * $k / 100.0}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set crossed $box
        break
      }
    }
    if {$crossed ne ""} {
      break
    }
  }
  if {$crossed eq ""} {
    return 0
  }
  lassign $crossed x0 y0 x1 y1
  set gap [dbu $route(macro_clearance)]
  set core [$block getCoreArea]
  # the ways round: along a side line past the box, as three legs
  set ways {}
  if {abs($lx - $dx) >= abs($ly - $dy)} {
    foreach side [list [expr {$y1 + $gap}] [expr {$y0 - $gap}]] {
      if {$side > [$core yMin] && $side < [$core yMax]} {
        lappend ways [list [list $dx $dy] [list $dx $side] [list $lx $side] [list $lx $ly]]
      }
    }
  } else {
    foreach side [list [expr {$x1 + $gap}] [expr {$x0 - $gap}]] {
      if {$side > [$core xMin] && $side < [$core xMax]} {
        lappend ways [list [list $dx $dy] [list $side $dy] [list $side $ly] [list $lx $ly]]
      }
    }
  }
  set best ""
  foreach way $ways {
    set length 0
    foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
      incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $way]
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best length way
  # the point half way along
  set left [expr {$length / 2}]
  foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
    set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$left <= $leg} {
      set fraction [expr {$leg == 0 ? 0.0 : double($left) / $leg}]
      set x [expr {round([lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $fraction)}]
      set y [expr {round([lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $fraction)}]
      break
    }
    incr left [expr {-$leg}]
  }
  lassign [clock::clear_point [clock::keepout_boxes $route(macro_clearance)] $x $y] x y
  set load_pin [get_pins [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -net [get_nets [string map {\\ {}} [$net getName]]] \
    -load_pins $load_pin -location [list [um $x] [um $y]] \
    -buffer_name skew_detour_$number -net_name skew_detour_net_$number
  puts [format "skew resize: %s drives [$net getName] round a macro, %.0f um; skew_detour_%d at %.2f %.2f" \
    $cell [um $length] $number [um $x] [um $y]]
  return 1
}

# resize
if {$step eq "resize"} {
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
  if {[llength $drivers] == 0} {
    puts "skew resize: no net over the slew limit"
    flow::save $output_db
    exit
  }
  set record [top::cell_record]
  global_route -start_incremental
  set detours 0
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
      incr detours
      if {![detour_buffer $cell $detours]} {
        flow::fail "skew resize: no larger cell than $master for $cell, and no macro between it and its load"
      }
      continue
    }
    replace_cell $cell $larger
    puts "skew resize: $cell $master -> $larger"
  }
  top::legalize_changed $record
  set touched [top::route_changed $record {} $tag]
  puts "skew resize: [llength $drivers] drivers resized, [llength $touched] nets routed again"
  top::close_eco $tag $output_db
  exit
}

# Window
# The flow aims at 0.70 ns of skew, so that a rebuild keeps margin on the
# 0.8 ns limit, and the margin covers the gap between the view's latency
# and the flat check's (0.027 ns on u_head2 in run R16).
set aim 0.70
set margin 0.05
set derate ""
set channel [open $::env(SDC) r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_timing_derate\s+-late\s+([\d.]+)\s+-cell_delay\s*$} $line -> value]} {
    set derate $value
  }
}
close $channel
if {$derate eq ""} {
  flow::fail "skew: no late cell derate in $::env(SDC)"
}
lassign [clock::partition_latency $::env(PARTITION_LIB)] internal_min internal_max
set internal_min [expr {$internal_min * $derate}]
set internal_max [expr {$internal_max * $derate}]
set partitions [lmap inst [insts_of_master $design(partition)] {$inst getName}]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    flow::fail "skew: [get_full_name $pin] has no arrival"
  }
  return $value
}

# Earliest and latest register arrival below a list of sink pins, a
# partition's clk pin standing for its registers.
proc span {pins} {
  global partitions internal_min internal_max
  set low ""
  set high ""
  foreach pin $pins {
    set time [arrival $pin]
    set early $time
    set late $time
    if {[file dirname [get_full_name $pin]] in $partitions} {
      set early [expr {$time + $internal_min}]
      set late [expr {$time + $internal_max}]
    }
    set low [expr {$low eq "" ? $early : min($low, $early)}]
    set high [expr {$high eq "" ? $late : max($high, $late)}]
  }
  return [list $low $high]
}

# Level cells, and the delay cells of an earlier pass, from a clock driver
# up to the first cell that is not a buffer, nearest the driver first
proc slots {name} {
  set block [ord::get_db_block]
  set found {}
  set inst [$block findInst $name]
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(buf|clkbuf|clkdlybuf4s\d+)_\d+$} [[$driver getMaster] getName]]} {
      break
    }
    if {[regexp {(_delay_\d+_\d+|^skew\d+_(delay|level)_\d+)$} [$driver getName]]} {
      lappend found [$driver getName]
    }
    set inst $driver
  }
  return $found
}

set fast {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set slow {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}

# A level cell taken out: its loads go to its input's net, which is routed
# again.
set rerouted {}
proc take_out {name} {
  global rerouted
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  if {$input_net ni $rerouted} {
    lappend rerouted $input_net
  }
}

# Level cells come out, nearest the driver first, while the sinks are
# later than high and the cell's delay taken off leaves them no earlier
# than low. A cell that can't come out gets the fastest size that keeps
# them there. Returns the cells kept.
proc faster {group pins low high} {
  global fast
  set kept {}
  foreach name $group {
    lassign [span $pins] now_low now_high
    if {$now_high <= $high} {
      lappend kept $name
      continue
    }
    set delay [expr {[arrival [get_pins $name/X]] - [arrival [get_pins $name/A]]}]
    if {$now_low - $delay >= $low} {
      take_out $name
      continue
    }
    set master [get_property [get_cells $name] ref_name]
    foreach candidate $fast {
      replace_cell $name $candidate
      if {[lindex [span $pins] 0] < $low} {
        replace_cell $name $master
        break
      }
      set master $candidate
    }
    lappend kept $name
  }
  return $kept
}

# Each cell kept takes the size that brings the sinks latest without
# passing high, since the sizes' delays don't follow their drive strength
# at these loads.
proc settle {kept pins high {slew_limit ""}} {
  global fast slow
  foreach name $kept {
    set best [get_property [get_cells $name] ref_name]
    set best_high [lindex [span $pins] 1]
    foreach candidate [concat $fast $slow] {
      replace_cell $name $candidate
      set test_high [lindex [span $pins] 1]
      if {$slew_limit ne "" && [get_property [get_pins $name/X] slew_max_rise] > $slew_limit} {
        continue
      }
      if {$test_high <= $high && ($best_high > $high || $test_high > $best_high)} {
        set best $candidate
        set best_high $test_high
      }
    }
    replace_cell $name $best
  }
}

# Connection changes drop a net's parasitics in the timer, which made the
# siblings of a delayed driver up to 0.15 ns early, so the extracted
# parasitics are read again after each round of them. Pins that the input
# database didn't have stay without a node, at their net's wire load.
proc read_again {} {
  global design out
  foreach corner $design(corners) {
    read_spef -corner $corner $out/[string map [list CORNER $corner] $::env(SPEF)]
  }
}

# Level cells of each group made faster and then sized: {label group pins low high}
proc tune {groups} {
  set kept_of {}
  set before_of {}
  foreach entry $groups {
    lassign $entry label group pins low high
    lappend before_of [span $pins]
    lappend kept_of [faster $group $pins $low $high]
  }
  read_again
  foreach entry $groups kept $kept_of before $before_of {
    lassign $entry label group pins low high
    settle $kept $pins $high
    lassign $before before_low before_high
    lassign [span $pins] after_low after_high
    puts [format "skew %s: %-60s %.3f to %.3f ns -> %.3f to %.3f ns, %d level cells out, %d left %s" \
      $::tag $label $before_low $before_high $after_low $after_high [expr {[llength $group] - [llength $kept]}] \
      [llength $kept] [join [lmap name $kept {string map {sky130_fd_sc_hd__ ""} [get_property [get_cells $name] ref_name]}] ,]]
  }
}

set sink_buffer sky130_fd_sc_hd__clkbuf_16

# the cell that insert_buffer put in front of a pin, by the name the tool gave it
proc new_driver {pin old master} {
  set name ""
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set name [file dirname [get_full_name $other]]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$name eq "" || $name eq $old || $inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    flow::fail "skew: no new cell in front of [get_full_name $pin]"
  }
  return $name
}

# delay cells, the fastest first
set candidates {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}

set record [top::cell_record]
global_route -start_incremental

# Partition branch
# The target is the latest chain without a level cell, since nothing here
# makes such a chain faster, or the earliest chain when every one has one.
set chains {}
set free_times {}
set all_times {}
foreach name $partitions {
  set pin [get_pins $name/clk]
  set driver [file dirname [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
  set group [slots $driver]
  lappend chains [list $name $pin $group]
  lappend all_times [arrival $pin]
  if {[llength $group] == 0} {
    lappend free_times [arrival $pin]
  }
  puts [format "skew %s: %s/clk %.3f ns, level cells %s" $tag $name [arrival $pin] [expr {[llength $group] ? $group : "none"}]]
}
if {[llength $free_times] > 0} {
  set target [tcl::mathfunc::max {*}$free_times]
} else {
  set target [tcl::mathfunc::min {*}$all_times]
}
tune [lmap chain $chains {
  lassign $chain name pin group
  list $name/clk $group [list $pin] [expr {$target - 1.0}] [expr {$target + $internal_max + 0.005}]
}]
# A level cell is 0.2 to 0.3 ns, so a chain that lost one can come well
# before the target. A chain more than 0.15 ns early gets a delay cell in
# front of its last stage, which keeps driving the partition's clock pin: a
# delay cell on the pin itself (run R18c) left it 0.175 ns of slew at ss,
# and the partition's registers then came 0.08 ns later than its view has
# them. No cell is faster than about 0.2 ns at ss, so one that can't keep
# the pin within the target comes out again.
set fronted {}
foreach chain $chains {
  lassign $chain name pin
  if {[arrival $pin] > $target - 0.15} {
    continue
  }
  set last [file dirname [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
  set input [get_pins $last/A]
  lassign [[$block findInst $last] getLocation] x y
  insert_buffer -buffer_cell [lindex $candidates 0] -net [get_full_name [get_nets -of_objects $input]] \
    -load_pins [list [get_full_name $input]] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${tag}_level_[llength $fronted] -net_name ${tag}_level_[llength $fronted]_net
  lappend fronted [list [new_driver $input $last [lindex $candidates 0]] $pin]
}
if {[llength $fronted] > 0} {
  read_again
  foreach entry $fronted {
    lassign $entry cell pin
    settle [list $cell] [list $pin] [expr {$target + $internal_max + 0.005}]
    if {[arrival $pin] > $target + 0.005} {
      take_out $cell
    }
  }
}
set pin_times [lmap chain $chains {arrival [lindex $chain 1]}]
lassign [span [lmap chain $chains {lindex $chain 1}]] partition_low partition_high
puts [format "skew %s: partition clk pins %s ns (target %.3f), registers %.3f to %.3f ns" $tag \
  [join [lmap time $pin_times {format %.3f $time}] " "] $target $partition_low $partition_high]

# Forwarded clock
# The neighbours balance to core_clk_out, so it should stay near every
# sink's mean, which the partitions' registers make up for the most part.
# Level cells above its buffer come out or are sized to bring it to the
# middle of their range. The top's sinks that this makes early are brought
# back below.
set middle [expr {([tcl::mathop::+ {*}[lmap chain $chains {arrival [lindex $chain 1]}]] / [llength $chains]) \
  + ($internal_min + $internal_max) / 2.0}]
set forwarded [get_pins core_clk_out_buffer/X]
if {[arrival $forwarded] > $middle + $margin} {
  tune [list [list core_clk_out [slots core_clk_out_buffer] [list $forwarded] -1.0 [expr {$middle + $margin}]]]
}
puts [format "skew %s: core_clk_out %.3f ns, the partitions' middle %.3f ns" $tag [arrival $forwarded] $middle]

# The top's clock sinks by driver
set gate_cells [lmap cell [get_cells -quiet * -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"] {get_full_name $cell}]
set sink_pins [all_registers -clock core_clk -clock_pins]
foreach inst [insts_of_master $design(sram)] {
  foreach port {clk0 clk1} {
    lappend sink_pins [get_pins [string map {\\ {}} [$inst getName]]/$port]
  }
}
proc drivers_of {sink_pins} {
  global gate_cells partitions
  set sinks_of [dict create]
  foreach pin $sink_pins {
    set cell [file dirname [get_full_name $pin]]
    if {$cell in $gate_cells || $cell in $partitions} {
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
  return $sinks_of
}
set sinks_of [drivers_of $sink_pins]

# Late top groups
set latest $partition_high
set floor [expr {$latest - $aim + $margin}]
set ceiling [expr {$latest - $margin}]
puts [format "skew %s: window %.3f to %.3f ns, floor %.3f, ceiling %.3f" $tag [expr {$latest - $aim}] $latest $floor $ceiling]
set late {}
dict for {driver driver_sinks} $sinks_of {
  lassign [span $driver_sinks] low high
  if {$high > $ceiling} {
    lappend late [list $high $driver]
  }
}
set done {}
set short {}
set groups {}
foreach row [lsort -real -decreasing -index 0 $late] {
  lassign $row high driver
  set group [slots $driver]
  if {[llength [lmap name $group {if {$name in $done} {set name} else continue}]] > 0} {
    continue
  }
  if {[llength $group] == 0} {
    continue
  }
  set cone_pins [clock::sinks [lindex $group end] {CLK GATE GATE_N clk clk0 clk1}]
  if {[llength $cone_pins] == 0} {
    flow::fail "skew: no clock sink below [lindex $group end]"
  }
  lappend groups [list [lindex $group end] $group $cone_pins $floor $ceiling]
  lappend done {*}$group
}
tune $groups
dict for {driver driver_sinks} [drivers_of $sink_pins] {
  set high [lindex [span $driver_sinks] 1]
  if {$high > $ceiling} {
    lappend short $driver
    puts [format "skew %s: %s still at %.3f ns, no level cell above it" $tag $driver $high]
  }
}

# The floor follows a top group that stays later than the partitions.
set top_high $latest
dict for {driver driver_sinks} [drivers_of $sink_pins] {
  set top_high [tcl::mathfunc::max $top_high [lindex [span $driver_sinks] 1]]
}
if {$top_high > $latest} {
  set latest $top_high
  set floor [expr {$latest - $aim + $margin}]
  puts [format "skew %s: the top's latest sink %.3f ns sets the floor, %.3f" $tag $top_high $floor]
}

# Early top drivers
# A driver that also drives another clock cell (core_clk_out's buffer among
# them) first gets a buffer of its own for its sinks, so that the other
# cell keeps its time, and the delay cell goes in front of that buffer.
set sinks_of [drivers_of $sink_pins]
set early {}
dict for {driver driver_sinks} $sinks_of {
  lassign [span $driver_sinks] low high
  if {$low < $floor} {
    lappend early [list $low $high $driver]
  }
}
set early [lsort -real -index 0 $early]
puts "skew $tag: [llength $early] drivers below the floor"
set added {}
set index 0
foreach row $early {
  lassign $row low high driver
  set inst [$block findInst $driver]
  set input [lindex [get_pins -of_objects [get_cells $driver] -filter "direction == input"] 0]
  set output [lindex [get_pins -of_objects [get_cells $driver] -filter "direction == output"] 0]
  set output_net [get_nets -of_objects $output]
  set driver_sinks [dict get $sinks_of $driver]
  set others [llength [get_pins -of_objects $output_net -filter "direction == input"]]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set name ${tag}_delay_$index
  set front $driver
  if {$others > [llength $driver_sinks]} {
    insert_buffer -buffer_cell $sink_buffer -net [get_full_name $output_net] \
      -load_pins [lmap pin $driver_sinks {get_full_name $pin}] \
      -location $location -buffer_name ${name}_drive -net_name ${name}_drive_net
    set front [new_driver [lindex $driver_sinks 0] $driver $sink_buffer]
  }
  set input [lindex [get_pins -of_objects [get_cells $front] -filter "direction == input"] 0]
  insert_buffer -buffer_cell [lindex $candidates 0] -net [get_full_name [get_nets -of_objects $input]] \
    -load_pins [list [get_full_name $input]] -location $location -buffer_name $name -net_name ${name}_net
  set name [new_driver $input $front [lindex $candidates 0]]
  lappend added [list $name $driver $low $high]
  incr index
}
read_again

# the fastest cell that brings the driver's earliest sink over the floor
foreach entry $added {
  lassign $entry name driver low high
  set driver_sinks [dict get $sinks_of $driver]
  set chosen ""
  foreach cell $candidates {
    replace_cell $name $cell
    lassign [span $driver_sinks] new_low new_high
    if {$new_low >= $floor} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq "" || $new_high > $ceiling} {
    lappend short $driver
  }
  puts [format "skew %s: %-60s %7.3f to %7.3f ns -> %7.3f to %7.3f ns with %s" $tag $driver $low $high $new_low $new_high \
    [string map {sky130_fd_sc_hd__ ""} [expr {$chosen eq "" ? "[lindex $candidates end] (short)" : $chosen}]]]
}
if {[llength $short] > 0} {
  puts "skew $tag: WARNING [llength $short] drivers not brought into the window: $short"
}

# estimate over every sink, clock gates apart
set sink_pins [lmap pin $sink_pins {
  if {[file dirname [get_full_name $pin]] in $gate_cells} continue
  set pin
}]
set earliest [lsort -real -index 0 [lmap pin $sink_pins {list [arrival $pin] [get_full_name $pin]}]]
foreach row [lrange $earliest 0 4] {
  puts [format "skew %s: early sink %.3f ns %s" $tag {*}$row]
}
lassign [span [concat $sink_pins [lmap name $partitions {get_pins $name/clk}]]] low high
puts [format "skew %s: estimate %.3f to %.3f ns, skew %.3f ns, %d delay cells, %d drivers short" \
  $tag $low $high [expr {$high - $low}] [llength $added] [llength $short]]
# The neighbours balance to core_clk_out, so it is shown beside the top's
# sinks' mean and the middle of the partitions' registers.
set top_mean [expr {[tcl::mathop::+ {*}[lmap pin $sink_pins {arrival $pin}]] / [llength $sink_pins]}]
puts [format "skew %s: core_clk_out %.3f ns, the top's sinks' mean %.3f ns, the partitions' middle %.3f ns" $tag \
  [arrival $forwarded] $top_mean $middle]
foreach line [flow::slack_summary $design(corners)] {
  puts "skew $tag after: $line"
}

# hold
set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin $route(hold_margin)
puts "skew $tag hold: [expr {[llength [$block getInsts]] - $cells}] cells added"
foreach line [flow::slack_summary $design(corners)] {
  puts "skew $tag after hold repair: $line"
}

top::legalize_changed $record
set touched [top::route_changed $record $rerouted $tag]
puts "skew $tag: [llength $touched] nets routed again"
top::close_eco $tag $output_db
puts "skew $tag: done"
