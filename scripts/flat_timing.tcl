# Flat timing of ouzel_hmr with its partitions, one mode and corner a session
# sta -no_init -exit scripts/flat_timing.tcl, run by scripts/flat_timing.sh

proc fail {message} {
  puts "FLAT TIMING FAILED: $message"
  exit 1
}

set misses {}
proc miss {message} {
  global misses
  lappend misses $message
  puts "MISS $message"
}

foreach name {TOP_NETLIST PARTITION_NETLIST PARTITION_MODULE PARTITION_INSTANCES CELL_LIB SRAM_LIB PLL_LIB
              SDC MODE CORNER ROLE OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {TOP_NETLIST PARTITION_NETLIST CELL_LIB SRAM_LIB PLL_LIB SDC} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) is missing"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
set development [expr {[info exists ::env(DEVELOPMENT)] && $::env(DEVELOPMENT) eq "1"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set partition_spef [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : ""}]
if {!$development} {
  foreach name {TOP_SPEF PARTITION_SPEF} value [list $top_spef $partition_spef] {
    if {$value eq "" || ![file readable $value]} {
      fail "$name '$value' is missing"
    }
  }
}
file mkdir $out

# views and netlists
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_liberty $::env(PLL_LIB)
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design ouzel_hmr]} {
  fail "ouzel_hmr did not link"
}

set instances [lsort [lmap cell [get_cells -filter "ref_name == $::env(PARTITION_MODULE)"] {get_full_name $cell}]]
if {$instances ne [lsort $::env(PARTITION_INSTANCES)]} {
  fail "instances of $::env(PARTITION_MODULE) are '$instances', planned '$::env(PARTITION_INSTANCES)'"
}
set macros {}
foreach master [list sky130_sram_2kbyte_1rw1r_32x512_8 ouzel_pll] {
  set count [llength [get_cells -filter "ref_name == $master"]]
  lappend macros "$count $master"
  if {$count == 0} {
    fail "no instance of $master"
  }
}
puts "linked: [join $instances {, }] of $::env(PARTITION_MODULE), [join $macros {, }]"

# parasitics
# Each partition instance takes the partition's SPEF under its own path.
set spef_instances $instances
if {[info exists ::env(SPEF_INSTANCES)]} {
  set spef_instances $::env(SPEF_INSTANCES)
}
set annotated 0
if {$top_spef ne "" && [file readable $top_spef]} {
  read_spef $top_spef
  foreach instance $spef_instances {
    read_spef -path $instance $partition_spef
  }
  set annotated 1
  puts "parasitics: $top_spef, and $partition_spef under [join $spef_instances {, }]"
} else {
  puts "parasitics: none, development run"
}

# A driver whose net has no leaf load needs no parasitics.
proc leaf_loads {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $iterator finish
  return $count
}

proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set pin [sta::get_port_pin $port]
    }
  }
  return $pin
}

if {$annotated} {
  report_parasitic_annotation -report_unannotated > $out/annotation.txt
  set channel [open $out/annotation.txt r]
  set section ""
  set unloaded 0
  set bare {}
  set partial {}
  set counts [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section $kind
      dict set counts $kind $count
    } elseif {[regexp {^ (\S.*)$} $line -> name] && $section ne ""} {
      set pin [find_pin $name]
      if {$pin eq ""} {
        miss "annotation report names $name, which is no pin or port"
      } elseif {$section eq "partially unannotated"} {
        lappend partial $name
      } elseif {[leaf_loads $pin] == 0} {
        incr unloaded
      } else {
        lappend bare $name
      }
    } elseif {[regexp {^  \S} $line] && $section eq "partially unannotated"} {
      continue
    } elseif {[string trim $line] ne ""} {
      miss "annotation report line not understood: $line"
    }
  }
  close $channel
  foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $counts $kind]} {
      miss "annotation report has no count of $kind drivers"
    }
  }
  if {[llength $bare] > 0} {
    miss "[llength $bare] loaded drivers without parasitics, first: [lrange $bare 0 4]"
  }
  if {[llength $partial] > 0} {
    miss "[llength $partial] drivers with loads outside their parasitics, first: [lrange $partial 0 4]"
  }
  puts "annotation: [llength $bare] loaded drivers unannotated, [llength $partial] partly,\
    $unloaded unannotated without a load"
}

# constraints
# The top's SDC reads SIGNOFF_ROLE for the SRAM derate, and takes the port
# budgets from the built tree.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $::env(ROLE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Unclocked registers, loops and broken generated clocks fail the run.
# Unconstrained endpoints are listed only, as the top's own flow lists them.
check_setup -verbose -no_clock -loops -generated_clocks > $out/check_setup.txt
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt
foreach file [list $out/check_setup.txt $out/unconstrained.txt] kind {fault note} {
  set channel [open $file r]
  set lines [lsearch -all -inline -not [split [read $channel] "\n"] {}]
  close $channel
  if {[llength $lines] == 0} {
    continue
  }
  set message "check_setup: [lindex $lines 0] [join [lmap line [lrange $lines 1 3] {string trim $line}] {, }]"
  if {$kind eq "fault"} {
    miss "$message, in $file"
  } else {
    puts "note: $message, in $file"
  }
}

# Every partition instance must hold clocked registers, or its paths go
# unchecked without a word.
set registers [dict create]
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
  set name [get_full_name $pin]
  dict incr registers [lindex [split $name /] 0]
}
foreach instance $instances {
  if {![dict exists $registers $instance]} {
    miss "$instance holds no clocked register"
  }
}

# The clock insertion check goes on from here.
if {[info exists ::env(LOAD_ONLY)] && $::env(LOAD_ONLY) eq "1"} {
  return
}

# slack
proc report_number {command pattern} {
  set text [sta::redirect_string_begin; eval $command; sta::redirect_string_end]
  if {![regexp $pattern [string trim $text] -> value]} {
    fail "'$command' gave '[string trim $text]'"
  }
  return $value
}

set figures {}
foreach check {setup hold} delay {max min} {
  set wns [report_number "report_worst_slack -$delay -digits 3" "^worst slack $delay (-?\[0-9.\]+|INF|-INF)\$"]
  set tns [report_number "report_tns -$delay -digits 3" "^tns $delay (-?\[0-9.\]+)\$"]
  set violations [sta::endpoint_violation_count $delay]
  if {![string is integer -strict $violations]} {
    fail "violation count for $check is '$violations'"
  }
  lappend figures ${check}_wns $wns ${check}_tns $tns ${check}_violations $violations

  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 3 > $out/$check.paths.txt
  report_checks -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3 \
    > $out/$check.endpoints.txt

  # worst endpoints over every path group
  set rows {}
  set channel [open $out/$check.endpoints.txt r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+) \(([^)]+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line \
          -> endpoint cell required arrival slack]} {
      lappend rows [list $slack $endpoint $cell]
    } elseif {[regexp {^Warning} $line]} {
      puts $line
    } elseif {[string trim $line] eq "" || [regexp {^(max|min)_delay/(setup|hold) group \S.*$} $line]
              || [regexp {^\s+Required\s+Actual$} $line] || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line]
              || [regexp {^-+$} $line] || $line eq "No paths found."} {
      continue
    } else {
      fail "$check endpoint report line not understood: $line"
    }
  }
  close $channel
  foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
    lassign $row slack endpoint cell
    puts [format "worst %-5s %s %s %8.3f  %s (%s)" $check $mode $corner $slack $endpoint $cell]
  }
}

set line [format "%s %s" $mode $corner]
foreach {name value} $figures {
  append line " $name $value"
}
puts "FIGURES $line"
foreach check {setup hold} {
  set wns [dict get $figures ${check}_wns]
  if {$wns ne "INF" && $wns < 0} {
    miss [format "%s %s %s: worst slack %.3f ns, TNS %.3f ns, %d endpoints" $mode $corner $check \
      $wns [dict get $figures ${check}_tns] [dict get $figures ${check}_violations]]
  }
}
if {[llength $misses] > 0} {
  puts "VERDICT $mode $corner FAIL [llength $misses] misses"
} else {
  puts "VERDICT $mode $corner PASS"
}
exit 0
