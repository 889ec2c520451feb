# Core clock arrivals at the top's own sinks, by the clock driver of each
# sink net, on the final database and its slow-corner parasitics: the
# measurement from which a skew repair of the top's tree is planned.
#
# A measurement, not a check: the flat check (make check-clock-insertion)
# judges insertion and skew over both levels. Here the partitions' own
# registers are not seen, only their clock pins; LATEST_NS, the flat check's
# latest sink, gives the late edge of the window, and every driver with a
# sink earlier than LATEST_NS less the skew limit is listed with the delay
# that its sinks lack.
#   SOURCE_DB  database in OUT_DIR (final.odb)
#   LATEST_NS  latest sink over both levels, from the flat check
#   SKEW_NS    the skew limit
#   REPORT     report file

foreach name {SOURCE_DB LATEST_NS SKEW_NS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK LEAVES FAILED: $name is not set"
    exit 1
  }
}
foreach name {LATEST_NS SKEW_NS} {
  if {![string is double -strict $::env($name)]} {
    puts "CLOCK LEAVES FAILED: $name is not a number: $::env($name)"
    exit 1
  }
}
set input_db $::env(SOURCE_DB)
if {![file readable $::env(OUT_DIR)/$input_db]} {
  puts "CLOCK LEAVES FAILED: $::env(OUT_DIR)/$input_db does not exist"
  exit 1
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set corner $design(slow)
set spef [file rootname $::env(OUT_DIR)/$input_db].$corner.spef
if {![file readable $spef]} {
  flow::fail "clock leaves: no parasitics $spef"
}
read_spef -corner $corner $spef
set_propagated_clock [all_clocks]

set latest $::env(LATEST_NS)
set floor [expr {$latest - $::env(SKEW_NS)}]

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_full_name $other]
  }
  return ""
}

# sinks: register clock pins (clock gates apart), SRAM clock pins and the
# partitions' clock pins
set gate_cells {}
foreach cell [get_cells -quiet * -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"] {
  lappend gate_cells [get_full_name $cell]
}
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [file dirname [get_full_name $pin]]
  if {[lsearch -exact $gate_cells $cell] >= 0} {
    continue
  }
  set master [get_property [get_cells $cell] ref_name]
  if {$master eq "head_raster"} {
    set kind partition
  } elseif {[string match sky130_sram_* $master]} {
    set kind sram
  } else {
    set kind register
  }
  lappend sinks [list $pin $kind]
}
foreach cell [get_cells -quiet * -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] {
  foreach port {clk0 clk1} {
    set pin [get_pins -quiet [get_full_name $cell]/$port]
    if {$pin ne "" && [lsearch -exact [lmap s $sinks {lindex $s 0}] $pin] < 0} {
      lappend sinks [list $pin sram]
    }
  }
}
foreach cell [get_cells -quiet * -filter "ref_name == head_raster"] {
  set pin [get_pins -quiet [get_full_name $cell]/clk]
  if {$pin eq ""} {
    flow::fail "clock leaves: [get_full_name $cell] has no clk pin"
  }
  if {[lsearch -exact [lmap s $sinks {lindex $s 0}] $pin] < 0} {
    lappend sinks [list $pin partition]
  }
}
if {[llength $sinks] == 0} {
  flow::fail "clock leaves: no sink of core_clk"
}

set drivers [dict create]
foreach sink $sinks {
  lassign $sink pin kind
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    flow::fail "clock leaves: [get_full_name $pin] has no arrival"
  }
  set driver [driver_of $pin]
  if {$driver eq ""} {
    flow::fail "clock leaves: [get_full_name $pin] has no driver"
  }
  dict lappend drivers $driver [list $arrival $kind [get_full_name $pin]]
}

set rows {}
dict for {driver entries} $drivers {
  set values [lmap e $entries {lindex $e 0}]
  set kinds [lsort -unique [lmap e $entries {lindex $e 1}]]
  set master [get_property [get_cells [file dirname $driver]] ref_name]
  lappend rows [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [llength $entries] [join $kinds ,] $driver [string map {sky130_fd_sc_hd__ ""} $master]]
}
set rows [lsort -real -index 0 $rows]

set out [open $::env(REPORT) w]
puts $out "Core clock arrivals at the top's sinks by clock driver, $corner, late rise, from $input_db"
puts $out [format "window: latest sink %.3f ns (flat check), skew limit %.3f ns, so no sink before %.3f ns" \
  $latest $::env(SKEW_NS) $floor]
puts $out ""
puts $out "partition clock pins"
foreach row $rows {
  lassign $row low high count kinds driver master
  if {$kinds eq "partition"} {
    foreach e [dict get $drivers $driver] {
      puts $out [format "  %-14s %7.3f  driver %s (%s)" [lindex $e 2] [lindex $e 0] $driver $master]
    }
  }
}
puts $out ""
set early {}
set early_sinks 0
foreach row $rows {
  if {[lindex $row 3] ne "partition" && [lindex $row 0] < $floor} {
    lappend early $row
    incr early_sinks [lindex $row 2]
  }
}
puts $out "top drivers with a sink before $floor ns: [llength $early], with $early_sinks sinks"
puts $out [format "  %7s %7s %6s %6s  %-9s %s" min max sinks lacks kind driver]
foreach row $early {
  lassign $row low high count kinds driver master
  puts $out [format "  %7.3f %7.3f %6d %6.3f  %-9s %s (%s)" $low $high $count [expr {$floor - $low}] $kinds $driver $master]
}
puts $out ""
puts $out "latest top drivers"
foreach row [lrange [lsort -real -decreasing -index 1 [lsearch -all -inline -exact -not -index 3 $rows partition]] 0 9] {
  lassign $row low high count kinds driver master
  puts $out [format "  %7.3f %7.3f %6d  %-9s %s (%s)" $low $high $count $kinds $driver $master]
}
set own [lsearch -all -inline -exact -not -index 3 $rows partition]
puts $out ""
puts $out [format "top drivers %d, top sinks %d, earliest %.3f ns, latest %.3f ns (partition clock pins apart)" \
  [llength $own] [llength [lsearch -all -exact -not -index 1 $sinks partition]] \
  [tcl::mathfunc::min {*}[lmap r $own {lindex $r 0}]] [tcl::mathfunc::max {*}[lmap r $own {lindex $r 1}]]]
close $out
puts "CLOCK LEAVES DONE: [llength $early] drivers with $early_sinks sinks before $floor ns"
