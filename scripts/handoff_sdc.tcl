# Plain hand-off SDC of one level, mode and corner
#   openroad -no_init -exit scripts/handoff_sdc.tcl
# with DB, SPEF, SDC, CORNER, ROLE, LIBS (the macros' views) and OUT.

proc fail {message} {
  puts "HANDOFF SDC FAILED: $message"
  exit 1
}

foreach name {DB SPEF SDC CORNER ROLE LIBS OUT PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set libraries [concat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CORNER).lib $::env(LIBS)]
foreach file [concat $libraries [list $::env(DB) $::env(SPEF) $::env(SDC)]] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}

# lines to rewrite
# Only the helper's source line, a variable set from at_mean_arrival and
# the switch on the sign-off corner's role are rewritten. Any other line
# that reaches for the sign-off tool or the environment stops the run
# before the session, since the plain file would not time as sign-off does.
set input [open $::env(SDC) r]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input
set helper_words {^\s*(source|include|read_sdc)\s|at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built|SIGNOFF_|::env|/opt/signoff}
set actions {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  set number [expr {$index + 1}]
  if {[regexp {^\s*#} $line] || ![regexp $helper_words $line]} {
    lappend actions copy [list $line]
  } elseif {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    lappend actions helper {}
  } elseif {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
    lappend actions arrival [list $number $indent $variable $clock]
  } elseif {[regexp {^\s*set\s+(\w+)\s+.*::env\(SIGNOFF_ROLE\)} $line -> variable]} {
    set block [lindex $lines [incr index]]
    while {![info complete $block] && $index + 1 < [llength $lines]} {
      append block "\n" [lindex $lines [incr index]]
    }
    if {![regexp {^\s*switch\s+--\s+\$(\w+)\s+(\{.*\})\s*$} $block -> switched arms] || $switched ne $variable} {
      fail "$::env(SDC):$number: the role variable $variable is not followed by a switch on it"
    }
    set arms [lindex $arms 0]
    if {[dict exists $arms $::env(ROLE)]} {
      set script [dict get $arms $::env(ROLE)]
    } elseif {[dict exists $arms default]} {
      set script [dict get $arms default]
    } else {
      fail "$::env(SDC):$number: the switch has no case for $::env(ROLE)"
    }
    set commands {}
    foreach command [split $script ";\n"] {
      set command [string trim $command]
      if {$command eq ""} {
        continue
      }
      if {![regexp {^set\s+\w+\s+[-0-9.e]+$} $command]} {
        fail "$::env(SDC):$number: cannot write '$command' of the $::env(ROLE) case as a fixed value"
      }
      lappend commands [regsub -all {\s+} $command " "]
    }
    lappend actions copy $commands
  } else {
    fail "$::env(SDC):$number: cannot rewrite '[string trim $line]'"
  }
}

# session as at sign-off
# One corner is loaded and the clocks count as built, so the helper gives
# the register pin nearest this corner's mean arrival.
foreach library $libraries {
  read_liberty $library
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $::env(CORNER)
set ::env(SIGNOFF_ROLE) $::env(ROLE)

# arrivals given to the constraints
# The constraints source the helper themselves, so a trace is put on its
# at_mean_arrival each time it is sourced. The constraints run in the
# global scope, so the results are kept in a namespace of their own.
namespace eval handoff {
  variable arrivals {}
}
proc handoff::record {command code result operation} {
  variable arrivals
  if {$code != 0} {
    return
  }
  set words [lmap word $result { expr {[string match _*_p_Pin $word] ? [list pin [sta::get_full_name $word]] : $word} }]
  lappend arrivals [lindex $command 1] $words
}
proc handoff::watch {command code result operation} {
  if {[info commands ::at_mean_arrival] eq ""} {
    return
  }
  foreach trace [trace info execution ::at_mean_arrival] {
    trace remove execution ::at_mean_arrival {*}$trace
  }
  trace add execution ::at_mean_arrival leave handoff::record
}
trace add execution source leave handoff::watch
if {[catch { uplevel #0 [list source $::env(SDC)] } message]} {
  fail "$::env(SDC): $message"
}
trace remove execution source leave handoff::watch
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_spef $::env(SPEF)

# plain file
set arrivals $handoff::arrivals
set plain [list "# Written by make handoff from $::env(SDC) and $::env(DB) with its $::env(CORNER) parasitics, for $::env(CORNER) only" ""]
foreach {action values} $actions {
  switch $action {
    copy {
      lappend plain {*}$values
    }
    helper {
      lappend plain "# The clock tree is built, so every clock is propagated." "set_propagated_clock \[all_clocks\]"
    }
    arrival {
      lassign $values number indent variable clock
      if {[llength $arrivals] < 2} {
        fail "$::env(SDC):$number: at_mean_arrival $clock was not called in the session"
      }
      set arrivals [lassign $arrivals called words]
      if {$called ne $clock || [llength $words] != 4 || [lindex $words 2] ne "-reference_pin" || [lindex $words 3 0] ne "pin"} {
        fail "$::env(SDC):$number: at_mean_arrival $clock gave '$words' (called for $called)"
      }
      lappend plain "${indent}set $variable \[list -clock [lindex $words 1] -reference_pin \[get_pins {[lindex $words 3 1]}\]\]"
    }
  }
}
if {[llength $arrivals]} {
  fail "$::env(SDC): at_mean_arrival was called [expr {[llength $arrivals] / 2}] more times than the file has lines for"
}
set output [open $::env(OUT) w]
puts $output [join $plain "\n"]
close $output

# The written file must stand without the sign-off tool.
set input [open $::env(OUT) r]
set written [read $input]
close $input
foreach word {at_mean_arrival SIGNOFF_ROLE /opt/signoff} {
  if {[string first $word $written] >= 0} {
    file rename -force $::env(OUT) $::env(OUT).bad
    fail "$::env(OUT) still contains $word, kept as $::env(OUT).bad"
  }
}
foreach pin [regexp -all -inline {get_pins \{[^\}]*\}} $written] {
  if {[llength [get_pins -quiet [lindex $pin 1]]] != 1} {
    fail "$::env(OUT): [lindex $pin 1] is not one pin of the design"
  }
}

# slack of this session, for comparison with a plain timer
puts [format "worst setup slack %.4f ns, worst hold slack %.4f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts "HANDOFF SDC DONE: $::env(OUT)"
