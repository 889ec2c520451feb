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
  flow::set_rc $design(corners)
  return [format "%s: %d nets, %d cells added, %d s" $label [dict size $nets] \
    [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] [expr {[clock seconds] - $start}]]
}
