# ouzel_hmr slew repair on the routed database, after the antenna stage
#
# Run R15's top signed off with 154 pins over the 0.75 ns slew limit at ss,
# on three nets: two lb_rdata[6] nets loaded by the antenna diodes of the
# ECO's last rounds, added after that pass's slew repair, and the clock net
# region_15_core_clock. This stage lists the signal nets over
# route(eco_slew_list) on extracted parasitics, takes their diodes off,
# repairs them on the scaled wire estimate (top::repair_nets), routes the
# touched nets again incrementally and repairs antennas on the shorter
# segments. A clock net over the limit gets a twin driver beside its own.
#
# Not yet part of the chain to finish: `make top-slew-trial` runs it on
# 6_3_antenna.odb and writes 6_4_slew.odb beside it. On R15's top it does
# does not yet finish: the repaired nets route with 0 violations, and the
# first antenna repair after it stops with Signal 11 inside repair_antennas
# (RepairAntennas::setDiodeLoc, odb::dbInst::getBBox), both in the session
# that took the diodes off and in a session of its own on the saved routed
# repair (STEP antenna), so the cause lies in that database, not yet found.

# Extraction rewrites the routed wires in memory, and the detailed router
# then stops on them (DRT-1010, non-orthogonal wires on 72 nets that the
# stage did not touch), so extraction runs in a session of its own: STEP
# extract writes the parasitics of SOURCE, and STEP repair reads them.
set step $::env(STEP)
set input_db [dict get {repair 6_3_antenna.odb antenna 6_4_slew_routed.odb extract {}} $step]
if {$step eq "extract"} {
  set input_db $::env(SOURCE)
}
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

if {$step eq "extract"} {
  set tag [expr {$input_db eq "6_3_antenna.odb" ? "before" : "after"}]
  foreach corner $design(corners) {
    extract_parasitics -ext_model_file [flow::rc_rules_file $corner]
    write_spef $out/slew/$tag.$corner.spef
  }
  foreach corner $design(corners) {
    read_spef -corner $corner $out/slew/$tag.$corner.spef
  }
  slew_report $tag
  foreach line [flow::slack_summary $design(corners)] {
    puts "slew $tag: $line"
  }
  exit
}

# Antenna rounds run in a session of their own on the routed repair.
if {$step eq "antenna"} {
  # the global router's state, which repair_antennas reads, with no net changed
  global_route -start_incremental
  global_route -end_incremental
  for {set round 1} {$round <= $route(antenna_rounds)} {incr round} {
    set violations [check_antennas -report_file [flow::report_dir]/slew_antenna_$round.txt]
    puts "slew antenna round $round: $violations nets over the ratio"
    if {$violations == 0} {
      break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $route(antenna_margin)
    detailed_placement
    global_connect
    detailed_route -output_drc [flow::report_dir]/slew_drc_$round.rpt -droute_end_iter $route(end_iteration) -verbose 1
  }
  set violations [check_antennas -report_file [flow::report_dir]/slew_antenna.txt]
  puts "slew: $violations nets over the antenna ratio"
  global_connect
  flow::check_supplies [list $pdn(power) $pdn(ground) $pdn(analog)]
  flow::check_legal
  flow::save $out/6_4_slew.odb
  exit
}

extracted before
slew_report before

# cells as routed, held in place from here to legalization
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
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

# The diodes of the listed nets come off: the repair splits the nets, and
# the antenna repair below puts diodes on the new segments as they need.
set diodes 0
set touched {}
dict for {name net} $nets {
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
# The global router starts its incremental run only after the diodes are
# gone: started before, its antenna repair met a destroyed diode and
# crashed (Signal 11 in RepairAntennas::setDiodeLoc).
global_route -start_incremental
puts [top::repair_nets $nets "slew repair"]
flow::constraints_after_tree $::env(SDC)

# Only new cells move.
detailed_placement
# held cells, less the diodes taken off
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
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
global_connect
global_route -end_incremental -congestion_report_file [flow::report_dir]/slew.congestion.rpt
flow::destroy_wires $touched
puts "slew: [llength $touched] nets routed again"
detailed_route -output_drc [flow::report_dir]/slew_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1

global_connect
flow::save $out/6_4_slew_routed.odb

