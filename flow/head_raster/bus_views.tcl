# Bus bits in a block's abstract and timing view

# write_abstract_lef and write_timing_model escape the brackets of bus bits
# (lb_addr\[0\]). The top then matches none of them to its nets: the bits
# carry no timing, and OpenSTA crashed in all_registers on such an instance.
# The abstract gets plain brackets, and the Liberty bus groups, as the SRAM
# views have them.
proc flow::plain_bus_lef {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts -nonewline $channel [string map [list "\\\[" "\[" "\\\]" "\]"] $text]
  close $channel
}

proc flow::bus_liberty {file} {
  set channel [open $file r]
  set lines [split [read $channel] "\n"]
  close $channel

  # A netlist with bus ports gets bus groups from the writer itself.
  if {[lsearch -regexp $lines {^\s*bus\s*\(}] >= 0} {
    return
  }

  # Collect the pin groups of bus bits, in their order in the cell.
  set kept {}
  set buses {}
  set bits [dict create]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {![regexp {^    pin\("?(\w+)\\?\[(\d+)\\?\]"?\) \{$} $line -> base bit]} {
      lappend kept $line
      continue
    }
    set end [lsearch -exact -start $i $lines "    \}"]
    if {$end < 0} {
      flow::fail "$file: pin group of $base\[$bit\] has no end"
    }
    if {$base ni $buses} {
      lappend buses $base
      lappend kept "BUS $base"
    }
    dict lappend bits $base [list $bit [lrange $lines [expr {$i + 1}] $end]]
    set i $end
  }

  set result {}
  foreach line $kept {
    if {[string match "  cell (*" $line]} {
      foreach base $buses {
        set width [expr {[tcl::mathfunc::max {*}[lmap entry [dict get $bits $base] {lindex $entry 0}]] + 1}]
        lappend result "  type (${base}_bus) \{" "    base_type : array;" "    data_type : bit;" \
          "    bit_width : $width;" "    bit_from : [expr {$width - 1}];" "    bit_to : 0;" \
          "    downto : true;" "  \}" ""
      }
    }
    if {![regexp {^BUS (\w+)$} $line -> base]} {
      lappend result $line
      continue
    }
    set entries [lsort -integer -decreasing -index 0 [dict get $bits $base]]
    set body [lindex $entries 0 1]
    if {![regexp {direction : (\w+);} [join $body] -> direction]} {
      flow::fail "$file: bus $base has no direction"
    }
    lappend result "    bus ($base) \{" "      bus_type : ${base}_bus;" "      direction : $direction;"
    foreach entry $entries {
      lassign $entry bit body
      lappend result "      pin ($base\[$bit\]) \{"
      foreach body_line $body {
        lappend result "  $body_line"
      }
    }
    lappend result "    \}"
  }

  set channel [open $file w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
}
