# Hand-off constraints of one level, mode and corner in a plain OpenSTA
# session, sourced by a case file that sets design, libraries, netlist, sdc
# and spef

proc fail {message} {
  puts "CASE FAILED: $message"
  exit 1
}

# nothing of the sign-off tool
if {[file exists /opt/signoff/sdc.tcl]} {
  fail "/opt/signoff is reachable"
}
if {[lsort [array names ::env]] ne {HOME PATH}} {
  fail "the environment holds [lsort [array names ::env]]"
}
foreach file [concat $libraries [list $netlist $sdc $spef]] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}

# design
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $design

# The parasitics are read after the constraints, since a load set after
# them is not timed until they are read again.
read_sdc $sdc
read_spef $spef

# parasitics
# Only a driver without loads may be left unannotated (an unread input or
# the unused half of a tie cell).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  fail "cannot read report_parasitic_annotation"
}
set loaded {}
foreach line [split $report "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    fail "unannotated driver $name is neither a port nor a pin"
  }
  if {$net in {"" NULL}} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loaded $name
      break
    }
  }
}
puts "unannotated drivers: $unannotated, with loads: [llength $loaded]"
if {[llength $loaded]} {
  fail "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
}

# constraints
# check_setup must be clean but for what the constraints mean. An
# asynchronous input that set_max_delay bounds from its port has no input
# delay, and the port of a forwarded clock is a clock source, not an
# endpoint with an output delay. An endpoint reached only through such a
# bound (core_rst_n_reg in shift mode) is listed as unconstrained although
# the timer finds a path with a required time to it, so that is asked.
set input [open $sdc r]
set bounded {}
foreach {line ports} [regexp -all -inline {set_max_delay[^\n]*-from \[get_ports ([^\]]+)\]} [read $input]] {
  lappend bounded {*}[string trim $ports "{}"]
}
close $input
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ input ports? missing set_input_delay} $line]} {
    set section inputs
  } elseif {[regexp {^Warning: There (is|are) \d+ output ports? missing set_output_delay} $line]} {
    set section outputs
  } elseif {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
    set section endpoints
  } elseif {![regexp {^\s+(\S+)$} $line -> name]} {
    if {[string trim $line] ne ""} {
      fail "check_setup: [string trim $line]"
    }
  } elseif {$section eq "inputs" && $name in $bounded} {
    puts "check_setup: $name is bounded by set_max_delay"
  } elseif {$section in {outputs endpoints} && $name in $clock_ports} {
    puts "check_setup: $name is a clock source"
  } elseif {$section eq "endpoints" && [get_pins -quiet $name] ne ""
            && [llength [find_timing_paths -to [get_pins $name] -path_delay max]]} {
    puts "check_setup: $name has a bounded path"
  } else {
    fail "check_setup: $name ($section)"
  }
}

# worst slack, of every endpoint and of those on a port path
foreach side {max min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set port_worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
    set start [get_full_name [get_property $end startpoint]]
    if {![[$end pin] is_top_level_port] && [get_ports -quiet $start] eq ""} {
      continue
    }
    set slack [expr {[$end slack] * 1e9}]
    if {$port_worst eq "" || $slack < $port_worst} {
      set port_worst $slack
    }
  }
  if {$port_worst eq ""} {
    fail "no $side path starts or ends at a port"
  }
  puts [format "figure %s %.6f %.6f" $side $worst $port_worst]
}
puts "CASE DONE"
