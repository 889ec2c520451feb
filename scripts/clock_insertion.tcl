# Core clock insertion delay and skew over both levels, flat
# sta -no_init -exit scripts/clock_insertion.tcl, run by scripts/clock_insertion.sh

set ::env(LOAD_ONLY) 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc fail {message} {
  puts "CLOCK INSERTION FAILED: $message"
  exit 1
}

# limits
if {![info exists ::env(LIMITS)] || ![file readable $::env(LIMITS)]} {
  fail "limits file is missing"
}
set channel [open $::env(LIMITS) r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {![regexp {^\s*(insertion_ns|skew_ns)\s+([0-9]+(\.[0-9]+)?)\s*$} $line -> key value]} {
    fail "limits line not understood: $line"
  }
  set limit($key) $value
}
close $channel
foreach key {insertion_ns skew_ns} {
  if {![info exists limit($key)]} {
    fail "limits file has no $key"
  }
}

set clock_name core_clk
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  fail "no clock $clock_name in $::env(SDC)"
}
set source_pins [lmap pin [get_property $clock sources] {get_full_name $pin}]
puts "clock $clock_name from [join $source_pins {, }], $mode mode, $corner, late arrivals with the SDC's derates"

# The level of a sink is the partition instance it sits in, or the top.
proc level_of {name} {
  global instances
  set first [lindex [split $name /] 0]
  if {$first in $instances && [string first / $name] > 0} {
    return $first
  }
  return top
}

proc arrival_of {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

# register and SRAM clock pins, with clock gates apart
set gate_cells [get_cells -quiet -hierarchical * -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"]
set gates [dict create]
foreach cell $gate_cells {
  dict set gates [get_full_name $cell] 1
}
set sinks {}
set gate_pins {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set name [get_full_name $pin]
  set cell [file dirname $name]
  if {[dict exists $gates $cell]} {
    lappend gate_pins $pin
  } else {
    lappend sinks [list $pin register]
  }
}
set srams [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
if {[llength $srams] == 0} {
  fail "no SRAM instance"
}
foreach sram $srams {
  foreach port {clk0 clk1} {
    set pin [get_pins -quiet [get_full_name $sram]/$port]
    if {$pin eq ""} {
      miss "[get_full_name $sram] has no pin $port"
      continue
    }
    lappend sinks [list $pin sram]
  }
}
foreach cell $gate_cells {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin ne "" && [lsearch -exact $gate_pins $pin] < 0} {
    lappend gate_pins $pin
  }
}

# A late sink for the check's own test: the wire into one partition flop's
# clock pin gets the given delay.
if {[info exists ::env(INJECT_LATE_NS)] && $::env(INJECT_LATE_NS) ne ""} {
  set target ""
  foreach sink [lsort -index 0 -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sinks] {
    lassign $sink pin kind
    if {$kind eq "register" && [level_of [get_full_name $pin]] eq [lindex $instances end]} {
      set target $pin
      break
    }
  }
  if {$target eq ""} {
    fail "no partition register to delay"
  }
  set driver ""
  set iterator [$target connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver] && [$other is_leaf]} {
      set driver $other
    }
  }
  $iterator finish
  if {$driver eq ""} {
    fail "no driver for [get_full_name $target]"
  }
  set_assigned_delay -net -from $driver -to $target $::env(INJECT_LATE_NS)
  puts "injected: $::env(INJECT_LATE_NS) ns on the wire from [get_full_name $driver] to [get_full_name $target]"
}

# arrivals
set rows {}
set unclocked {}
foreach sink $sinks {
  lassign $sink pin kind
  set name [get_full_name $pin]
  set arrival [arrival_of $pin]
  if {$arrival eq ""} {
    lappend unclocked $name
    continue
  }
  lappend rows [list $arrival $name [level_of $name] $kind]
}
if {[llength $unclocked] > 0} {
  miss "[llength $unclocked] sinks without a $clock_name arrival, first: [lrange $unclocked 0 4]"
}
if {[llength $rows] == 0} {
  fail "no sink of $clock_name has an arrival"
}
set gate_rows {}
foreach pin $gate_pins {
  set arrival [arrival_of $pin]
  if {$arrival ne ""} {
    lappend gate_rows [list $arrival [get_full_name $pin] [level_of [get_full_name $pin]] gate]
  }
}

proc summary {label rows} {
  set values [lmap row $rows {lindex $row 0}]
  if {[llength $values] == 0} {
    return [format "%-24s %7d" $label 0]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%-24s %7d %8.3f %8.3f %8.3f %8.3f" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

puts ""
puts [format "%-24s %7s %8s %8s %8s %8s" sinks count "min, ns" "max, ns" "mean, ns" "spread"]
foreach level [concat top $instances] {
  foreach kind {register sram} {
    set subset [lsearch -all -inline -index 2 [lsearch -all -inline -index 3 $rows $kind] $level]
    if {[llength $subset] > 0} {
      puts [summary "$level ${kind}s" $subset]
    }
  }
  if {$level ne "top"} {
    if {[llength [lsearch -all -inline -index 2 $rows $level]] == 0} {
      miss "$level has no sink of $clock_name"
    }
  }
}
puts [summary "all sinks" $rows]
puts [summary "clock gates (not sinks)" $gate_rows]
puts ""

set sorted [lsort -real -index 0 $rows]
set earliest [lindex $sorted 0 0]
set latest [lindex $sorted end 0]
set skew [expr {$latest - $earliest}]
set over 0
foreach row $sorted {
  if {[lindex $row 0] > $limit(insertion_ns)} {
    incr over
  }
}

puts "earliest sinks"
foreach row [lrange $sorted 0 9] {
  lassign $row arrival name level kind
  puts [format "  %8.3f  %-8s %s" $arrival $kind $name]
}
puts "latest sinks"
foreach row [lreverse [lrange $sorted end-9 end]] {
  lassign $row arrival name level kind
  puts [format "  %8.3f  %-8s %s" $arrival $kind $name]
}
puts ""

# Forwarded clocks: each output port that is the source of a clock generated
# from this one, with the clock's arrival at the pin that drives the port
# (the port's own wire is left out) against the mean of the top's registers
# and of all sinks. A forwarded port without an arrival is a miss.
set top_registers [lsearch -all -inline -index 2 [lsearch -all -inline -index 3 $rows register] top]
proc mean_of {rows} {
  set sum 0.0
  foreach row $rows {
    set sum [expr {$sum + [lindex $row 0]}]
  }
  return [expr {[llength $rows] > 0 ? $sum / [llength $rows] : 0.0}]
}
set top_mean [mean_of $top_registers]
set all_mean [mean_of $rows]
set forwarded {}
foreach generated [all_clocks] {
  if {[get_property $generated is_generated]} {
    foreach source [get_property $generated sources] {
      lappend forwarded [get_property $source full_name]
    }
  }
}
foreach port [all_outputs] {
  set name [get_property $port full_name]
  if {$name ni $forwarded} {
    continue
  }
  set net [get_nets -quiet $name]
  set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction==output"]}]
  set arrival [expr {$driver eq "" ? "" : [arrival_of [lindex $driver 0]]}]
  if {$arrival eq ""} {
    miss "forwarded clock port $name has no arrival of $clock_name"
    continue
  }
  puts [format "forwarded clock %s at %s: %.3f ns, %+.3f ns against the top registers' mean (%.3f), %+.3f ns against all sinks' mean (%.3f)" \
    $name [get_full_name [lindex $driver 0]] $arrival [expr {$arrival - $top_mean}] $top_mean [expr {$arrival - $all_mean}] $all_mean]
  puts [format "figure forwarded_clock_%s_ns %.3f" $name $arrival]
}
puts ""

puts [format "figure clock_insertion_max_ns %.3f" $latest]
puts [format "figure clock_insertion_min_ns %.3f" $earliest]
puts [format "figure clock_skew_ns %.3f" $skew]
puts [format "figure clock_sinks_over_limit %d" $over]
if {$over > 0} {
  miss [format "%d of %d sinks later than %.3f ns, latest %.3f ns" $over [llength $rows] $limit(insertion_ns) $latest]
}
if {$skew > $limit(skew_ns)} {
  miss [format "skew %.3f ns over %.3f ns (%.3f to %.3f ns)" $skew $limit(skew_ns) $earliest $latest]
}
if {[llength $misses] > 0} {
  puts "CLOCK INSERTION FAILED: [llength $misses] misses"
  exit 1
}
puts [format "CLOCK INSERTION PASSED: %d sinks, latest %.3f ns (limit %.3f), skew %.3f ns (limit %.3f)" \
  [llength $rows] $latest $limit(insertion_ns) $skew $limit(skew_ns)]
exit 0
