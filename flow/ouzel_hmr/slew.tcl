# ouzel_hmr slew repair on the routed database, after the antenna stage
#
# Run R15's top signed off with 154 pins over the 0.75 ns slew limit at ss,
# on three nets: two lb_rdata[6] nets loaded by the antenna diodes of the
# ECO's last rounds, added after that pass's slew repair, and the clock net
# region_15_core_clock. This stage lists the signal nets over
# route(eco_slew_list) on extracted parasitics, takes their diodes off,
# repairs them on the scaled wire estimate (top::repair_nets), routes the
# touched nets again incrementally and repairs antennas on the shorter
# segments in the same session, as the ECO does. A clock net over the limit
# gets a twin driver beside its own. It also takes the repeater chains off
# the partitions' far scan inputs and repairs those nets once (see
# budget_pins below). It reads 6_3_antenna.odb and writes 6_4_slew.odb;
# STEP hold then repairs hold on its extracted parasitics and writes
# 6_5_hold.odb, which finish reads.

# Extraction rewrites the routed wires in memory, and the detailed router
# then stops on them (DRT-1010, non-orthogonal wires on 72 nets that the
# stage did not touch), so extraction runs in a session of its own: STEP
# extract writes the parasitics of SOURCE, and STEP repair reads them.
set step $::env(STEP)
set input_db [dict get {repair 6_3_antenna.odb hold 6_4_slew.odb extract {}} $step]
if {$step eq "extract"} {
  set input_db $::env(SOURCE)
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/eco.tcl
source $flow_dir/../lib/clock.tcl
source $flow_dir/clock.tcl
source $flow_dir/repair.tcl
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
# the SDC's slew limit at ss
set route(slew_limit) 0.75
file mkdir $out/slew

proc extracted {tag} {
  global design out
  foreach corner $design(corners) {
    read_spef -corner $corner $out/slew/$tag.$corner.spef
  }
}

# Pins over the SDC's slew limit, and the nets that hold them
proc slew_report {tag} {
  report_check_types -max_slew -violators > [flow::report_dir]/slew.$tag.txt
  set pins 0
  set nets [dict create]
  set channel [open [flow::report_dir]/slew.$tag.txt r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} {
      incr pins
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        dict incr nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  close $channel
  puts "slew $tag: $pins pin entries over the limit on [dict size $nets] nets: [dict keys $nets]"
  return $pins
}

# The repeaters in front of a partition input pin ("inst/pin"), from the
# pin's driver back to the first cell that is not a buffer or to the buffer
# that a top input port drives, which stays as the port's buffer. Returns
# their names, nearest the pin first.
proc repeater_chain {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    flow::fail "repeater chain: no pin $pin_name"
  }
  set chain {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      flow::fail "repeater chain: $pin_name has no net"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst findITerm A]
    if {[llength [[$input getNet] getBTerms]] > 0} {
      break
    }
    lappend chain [$inst getName]
    set iterm $input
  }
  return $chain
}

if {$step eq "extract"} {
  set tag [dict get {6_3_antenna.odb before 6_4_slew.odb after 6_5_hold.odb hold} $input_db]
  top::write_parasitics $out/slew $tag
  slew_report $tag
  foreach line [flow::slack_summary $design(corners)] {
    puts "slew $tag: $line"
  }
  exit
}

# Hold on the extracted repair: the twin of region_15_core_clock_4 took
# half its load, so its registers are clocked about 0.12 ns earlier at ff,
# and a first run of this stage left 0.003 ns of hold (from
# u_xbar.g_head[2].fifo_col[1][1]_reg to u_xbar.g_head[3].fill[1]_reg/SCD,
# region 15 to region 14) where the ECO had left 0.079 ns. Hold is repaired
# to the ECO's margin on the parasitics extracted after the repair, only
# new cells move, and their nets are routed again, with diode rounds after.
if {$step eq "hold"} {
  extracted after
  set record [top::cell_record]
  set cells [llength [$block getInsts]]
  global_route -start_incremental
  repair_timing -hold -hold_margin $route(hold_margin)
  top::clear_macros "slew hold"
  puts "slew hold: [expr {[llength [$block getInsts]] - $cells}] cells added"
  top::legalize_changed $record
  set touched [top::route_changed $record {} slew_hold]
  puts "slew hold: [llength $touched] nets routed again"
  top::close_eco slew_hold $out/6_5_hold.odb
  exit
}

extracted before
slew_report before

# cells as routed, held in place from here to legalization
set routed [top::cell_record]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}

# Clock nets over the limit: the buffer that drives one gets a twin beside
# it on the same input, which takes the farther half of its sinks, as the
# ECO does for a region buffer that drives clock gates. Beside it, the twin
# adds no wire to the trunk above.
set clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    set inst_name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "X"} {
      set driver [[$iterm getInst] getName]
    } elseif {[$iterm isInputSignal]} {
      set pin [get_pins $inst_name/[[$iterm getMTerm] getName]]
      set worst [tcl::mathfunc::max $worst [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    }
  }
  if {$driver ne "" && $worst > $route(slew_limit)} {
    lappend clock_drivers $driver
  }
}
set twins [flow::split_leaves $clock_drivers 1000000 $route(slew_limit) slew]
foreach name $clock_drivers {
  set twin [$block findInst ${name}_slew]
  if {$twin ne "NULL"} {
    clock::place_buffer $twin {*}[flow::centre [$block findInst $name]]
  }
}
puts "slew: $twins clock buffers split beside themselves: $clock_drivers"
set nets [top::slew_nets [flow::report_dir]/slew.list.txt $route(eco_slew_list)]
flow::constraints_after_tree $::env(SDC)
puts "slew: [dict size $nets] signal nets over $route(eco_slew_list) ns: [dict keys $nets]"

# Partition scan inputs fed across the die from the west edge. Run R15's
# top took 4.69 ns from the port buffer of scan_in[4] to u_head2/scan_in[0]
# through 17 repeaters, most of them driving under 0.03 pF (placement's
# repair, then two ECO slew repairs, each added its own), so the pin's
# figure was 10.246 ns against the partition's 10.000 ns budget at ss. The
# chain's repeaters come off and the net from the port buffer is repaired
# once on the flow's own wire estimate, for the longest wire of placement's
# repair (place(max_wire)) and the slew margin of routing. On the scaled
# estimate that the listed nets get, a first run of this stage put about 13
# buffers back on each of these nets.
set budget_nets [dict create]
set budget_pins {u_head2/scan_in[0] u_head2/scan_in[1] u_head3/scan_in[0] u_head3/scan_in[1]}
foreach pin_name $budget_pins {
  set chain [repeater_chain $pin_name]
  if {[llength $chain] == 0} {
    flow::fail "slew: no repeater in front of $pin_name"
  }
  remove_buffers {*}$chain
  if {[$block findInst [lindex $chain 0]] ne "NULL"} {
    flow::fail "slew: the repeaters in front of $pin_name did not come off"
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  dict set budget_nets [get_full_name $net] $net
  puts "slew: $pin_name: [llength $chain] repeaters taken off [get_full_name $net]"
}

# The diodes of the listed nets come off: the repair splits the nets, and
# the antenna repair below puts diodes on the new segments as they need.
set diodes 0
set touched {}
dict for {name net} [dict merge $nets $budget_nets] {
  set db_net [sta::sta_to_db_net $net]
  lappend touched $db_net
  set doomed {}
  foreach iterm [$db_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      lappend doomed $inst
    }
  }
  foreach inst $doomed {
    odb::dbInst_destroy $inst
    incr diodes
  }
}
puts "slew: $diodes antenna diodes taken off"
# repair_antennas numbers its new diodes from the first free ANTENNA_<n> on
# and does not look again, so a gap that the diodes taken off leave makes it
# create a name that a kept diode holds: dbInst::create then returns NULL and
# the repair stops with Signal 11 in RepairAntennas::setDiodeLoc. The
# highest-numbered kept diodes take the free numbers, and the record of
# routed and held cells follows them, so that their nets count as untouched.
set present [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
    dict set present $number 1
  }
}
set count [dict size $present]
set free {}
for {set number 1} {$number <= $count} {incr number} {
  if {![dict exists $present $number]} {
    lappend free $number
  }
}
set high [lsort -integer -decreasing [lmap number [dict keys $present] {
  if {$number > $count} {set number} else continue
}]]
if {[llength $free] != [llength $high]} {
  flow::fail "slew: [llength $free] free diode numbers against [llength $high] above $count"
}
foreach number $free from $high {
  set inst [$block findInst ANTENNA_$from]
  if {![$inst rename ANTENNA_$number]} {
    flow::fail "slew: ANTENNA_$from not renamed ANTENNA_$number"
  }
  dict set routed ANTENNA_$number [dict get $routed ANTENNA_$from]
  dict unset routed ANTENNA_$from
  set at [lsearch -exact $held ANTENNA_$from]
  if {$at >= 0} {
    lset held $at ANTENNA_$number
  }
}
puts "slew: [llength $free] kept diodes renumbered into the free numbers 1 to $count"
# The global router starts its incremental run after the diodes are gone.
global_route -start_incremental
puts [top::repair_nets $nets "slew repair"]
estimate_parasitics -placement
set cells [llength [$block getInsts]]
dict for {name net} $budget_nets {
  rsz::repair_net_cmd $net [sta::distance_ui_sta $place(max_wire)] $route(slew_margin) $route(cap_margin)
}
puts "slew budget repair: [dict size $budget_nets] nets, [expr {[llength [$block getInsts]] - $cells}] cells added"
flow::constraints_after_tree $::env(SDC)

# Only new and resized cells move: a driver that the repair made larger
# overlaps its neighbours where it stands (a first run of this stage held
# them and failed the placement check on 9 overlaps).
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex [dict get $routed $name] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
# held cells, less the diodes taken off
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
set touched [top::route_changed $routed $touched slew]
puts "slew: [llength $touched] nets routed again"

top::close_eco slew $out/6_4_slew.odb
