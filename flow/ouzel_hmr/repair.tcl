# ouzel_hmr: slew repair of listed nets on a scaled wire estimate
#
# R12's correlation found that global-route parasitics and extraction agree
# on long top nets, while placement's estimate gives them a third to under
# half of their wire capacitance. Repair on global-route or extracted
# parasitics times the buffers that it adds with no wire at all, so a net
# that it calls repaired is still over once routed (the ECO of R13 repaired
# 65 nets in each pass and left 180 pins over at ss). The nets over a slew
# limit are therefore listed on whatever parasitics are loaded, and repaired
# on placement's estimate with the signal wire capacitance scaled by
# route(slew_wire_scale). rsz::repair_net_cmd is repair_design's repair of
# one net, outside the tool's documented commands, and takes the wire
# length in metres. The repair places buffers on the detailed placer's
# grid, which only a legalization in this run builds.

namespace eval top {}

# Nets with a pin over its slew or capacitance limit at any loaded corner,
# from report_check_types, written to file. A limit (ns) other than {}
# stands for the SDC's slew limit while the report is written and the nets
# are repaired, so that nets near the limit are listed too; the caller reads
# the SDC again after the repair. Clock nets are left to the tree and the ECO's leaf
# splitting: buffers put on the trunks unlevel the regions, which turned into
# 1 ns of hold misses.
proc top::slew_nets {file limit} {
  if {$limit ne {}} {
    set_max_transition $limit [current_design]
  }
  report_check_types -max_slew -max_capacitance -violators > $file
  set channel [open $file r]
  set nets [dict create]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} {
      if {[string match *VIOLATED* $line]} {
        flow::fail "slew repair: unparsed line in $file: $line"
      }
      continue
    }
    # A port's net carries the port's name, and get_nets takes no port.
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net ""
    }
    if {$net eq ""} {
      flow::fail "slew repair: no net on $name, see $file"
    }
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    dict set nets [get_full_name $net] $net
  }
  close $channel
  return $nets
}

# Repairs the nets of a dict from top::slew_nets and returns a line for the
# log. The parasitics are left as placement's estimate with the flow's own
# wire RC, so the caller loads what it times on next.
proc top::repair_nets {nets label} {
  global design route place
  detailed_placement
  foreach corner $design(corners) {
    set scene [sta::find_scene $corner]
    set resistance [expr {[est::wire_signal_resistance $scene] \
      * [sta::unit_scale distance] / [sta::unit_scale resistance]}]
    set capacitance [expr {[est::wire_signal_capacitance $scene] * $route(slew_wire_scale) \
      * [sta::unit_scale distance] / [sta::unit_scale capacitance]}]
    set_wire_rc -corner $corner -signal -resistance $resistance -capacitance $capacitance
  }
  estimate_parasitics -placement
  set start [clock seconds]
  set cells [llength [[ord::get_db_block] getInsts]]
  dict for {name net} $nets {
    rsz::repair_net_cmd $net [sta::distance_ui_sta $place(max_wire)] $route(slew_margin) $route(cap_margin)
  }
  top::clear_macros $label
  flow::set_rc $design(corners)
  return [format "%s: %d nets, %d cells added, %d s" $label [dict size $nets] \
    [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] [expr {[clock seconds] - $start}]]
}

# Cells inside a macro move out of it, through the side that gives the
# shortest Manhattan wire to the other pins of their nets. The repair puts
# its buffers on the net's Steiner tree, which crosses the SRAMs and
# partitions; legalization then took each to the nearest row, often the
# macro's south or north edge, with its nets still crossing the macro. The
# SRAMs stand turned by 90 degrees, so their obstructions leave no vertical
# layer over them: in run R21's top ECO, 124 slew repairs put 167 cells in
# or within 10 um of a macro, and the two nets from buffers at u_line2's
# south edge to loads beside it were routed through the macro on met2 and
# met3 (125 shorts after the second pass). Moved through the side towards
# its pins, a buffer leaves a straight crossing on met5. Called after any
# repair and before legalization; returns the number of cells moved.
proc top::clear_macros {label} {
  global route
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set gap [dbu $route(macro_clearance)]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [flow::centre $inst] x y
    if {[clock::blocked $boxes $x $y] eq ""} {
      continue
    }
    set points [top::net_points $inst]
    set best ""
    foreach direction {west east south north} {
      set point [top::exit_point $boxes $x $y $direction $gap]
      if {$point eq ""} {
        continue
      }
      lassign $point px py
      if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
        continue
      }
      set cost 0
      foreach other $points {
        lassign $other ox oy
        incr cost [expr {abs($px - $ox) + abs($py - $oy)}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $px $py]
      }
    }
    if {$best eq ""} {
      flow::fail "$label: no way out of a macro for [$inst getName] at [um $x] [um $y]"
    }
    lassign $best cost px py
    set master [$inst getMaster]
    $inst setLocation [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "$label: $moved cells moved out of macros"
  return $moved
}

# The first point in one direction from a point that lies in no box and
# GAP dbu clear of the box it left, or {} after ten boxes in a row
proc top::exit_point {boxes x y direction gap} {
  for {set step 0} {$step < 10} {incr step} {
    set box [clock::blocked $boxes $x $y]
    if {$box eq ""} {
      return [list $x $y]
    }
    lassign $box x0 y0 x1 y1
    switch $direction {
      west {set x [expr {$x0 - $gap}]}
      east {set x [expr {$x1 + $gap}]}
      south {set y [expr {$y0 - $gap}]}
      north {set y [expr {$y1 + $gap}]}
    }
  }
  return {}
}

# Points (dbu) of the other pins on the signal nets of a cell: a macro's
# pin at its first shape, a cell's at its centre, a port at its box centre
proc top::net_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[[$other_inst getMaster] isBlock]} {
        lassign [lindex [iterm_shapes $other_inst [[$other getMTerm] getName]] 0] layer x0 y0 x1 y1
        lappend points [list [dbu [expr {($x0 + $x1) / 2.0}]] [dbu [expr {($y0 + $y1) / 2.0}]]]
      } else {
        lappend points [flow::centre $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}
