# ouzel_hmr procedures of the stages that change the routed top after the
# ECO: antenna, slew and skew

namespace eval top {}

# Each cell's master and location, by name
proc top::cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $record
}

# The signal nets of the cells that are new, resized or moved against a
# record from top::cell_record, added to the list of nets given
proc top::touched_nets {record nets} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $record $name] && [dict get $record $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# The nets over the antenna ratio, from a check_antennas report written to
# the file given
proc top::antenna_nets {report} {
  set violations [check_antennas -report_file $report]
  set names {}
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $channel
  if {[llength $names] != $violations} {
    flow::fail "antenna: $violations nets over the ratio, but the report names [llength $names]"
  }
  return $names
}

# A macro input on a net still over the ratio gets a buffer of its own at
# the pin: the long wire then ends on the buffer's larger gate, and the wire
# from the buffer to the pin is short. The buffers (PREFIX_<n>) are
# legalized with the placed cells held, and the nets of new or moved cells
# are routed again. Returns the number of buffers.
proc top::buffer_macro_inputs {names buffer_cell prefix tag} {
  set block [ord::get_db_block]
  set record [top::cell_record]
  global_route -start_incremental
  set number 0
  foreach name $names {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [lindex [iterm_shapes [$iterm getInst] [[$iterm getMTerm] getName]] 0] layer x0 y0 x1 y1
      set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      incr number
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [string map {\\ {}} $name]] -load_pins $pin \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -buffer_name ${prefix}_$number -net_name ${prefix}_net_$number
      puts "$tag: [get_full_name $pin] on $name now behind ${prefix}_$number"
    }
  }
  top::legalize_changed $record
  set touched [top::route_changed $record {} $tag]
  puts "$tag: $number buffers, [llength $touched] nets routed again"
  return $number
}

# Diode rounds on the routed top, at most route(antenna_rounds), each inside
# an incremental global route with the placed cells held. A round as the
# ECO runs it (repair_antennas, then detailed_route) left the new diodes'
# pins unrouted after an incremental global route had ended (DRT-0206, "pin
# not visited", run R16's first slew stage): the new pins got no guides.
# Returns the number of nets over the ratio at the end.
proc top::antenna_rounds {tag} {
  global route
  for {set round 1} {1} {incr round} {
    set names [top::antenna_nets [flow::report_dir]/${tag}_antenna_$round.txt]
    puts "$tag antenna round $round: [llength $names] nets over the ratio"
    if {[llength $names] == 0 || $round > $route(antenna_rounds)} {
      return [llength $names]
    }
    set record [top::cell_record]
    global_route -start_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $route(antenna_margin)
    top::legalize_changed $record
    set nets [top::route_changed $record {} ${tag}_antenna_$round]
    puts "$tag antenna round $round: [llength $nets] nets routed again"
  }
}

# Cells placed as the record has them, by master, are locked around
# legalization, so that only new and resized cells move.
proc top::legalize_changed {record} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $record [$inst getName]]
        && [lindex [dict get $record [$inst getName]] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  flow::unlock $held
}

# Ends the incremental global route that the caller started and routes
# again, in detail, the nets given and those of the cells that are new,
# resized or moved against the record. Returns the nets routed again.
proc top::route_changed {record nets tag} {
  global route
  set touched [top::touched_nets $record $nets]
  global_connect
  global_route -end_incremental
  flow::destroy_wires $touched
  detailed_route -output_drc [flow::report_dir]/${tag}_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
  return $touched
}

# Diode rounds, and for a net still over the ratio a buffer at its macro
# inputs and diode rounds again; then supply and legality checks and the
# database
proc top::close_eco {tag odb} {
  global pdn
  set violations [top::antenna_rounds $tag]
  if {$violations > 0} {
    set names [top::antenna_nets [flow::report_dir]/${tag}_antenna_left.txt]
    top::buffer_macro_inputs $names sky130_fd_sc_hd__buf_4 ${tag}_antenna_buffer ${tag}_buffer
    set violations [top::antenna_rounds ${tag}_buffer]
  }
  puts "$tag: $violations nets over the antenna ratio"
  global_connect
  flow::check_supplies [list $pdn(power) $pdn(ground) $pdn(analog)]
  flow::check_legal
  flow::save $odb
  return $violations
}

# Parasitics of the database in memory, written for each corner and read
# back. Extraction rewrites the routed wires in memory, so the detailed
# router can't run after it in the same session.
proc top::write_parasitics {folder tag} {
  global design
  file mkdir $folder
  foreach corner $design(corners) {
    extract_parasitics -ext_model_file [flow::rc_rules_file $corner]
    write_spef $folder/$tag.$corner.spef
  }
  foreach corner $design(corners) {
    read_spef -corner $corner $folder/$tag.$corner.spef
  }
}
