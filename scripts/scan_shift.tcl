# Scan chains of a placed partition: netlist and chain lengths for the shift bench

proc fail {message} {
  puts "SCAN FAIL: $message"
  exit 1
}

foreach name {ODB SETTINGS OUT_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {ODB SETTINGS} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) is missing"
  }
}
if {[catch {source $::env(SETTINGS)} message]} {
  fail "settings did not load: $message"
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}

# Bus bits are stored with escaped brackets.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fail "port $name has no net"
  }
  return $net
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# The next link of a chain may sit behind repair buffers and hold delay
# cells, so search a few cells deep for a net with a scan load or for the
# scan output itself.
proc next_net {net target} {
  set front [list $net]
  for {set depth 0} {$depth < 6} {incr depth} {
    set following {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
          continue
        }
        if {$output eq $target || [llength [scan_loads $output]] > 0} {
          return $output
        }
        lappend following $output
      }
    }
    set front $following
  }
  return NULL
}

proc trace_chain {in out} {
  set net [port_net $in]
  set target [port_net $out]
  set flops {}
  set seen [dict create]
  while {$net ne $target} {
    if {[dict exists $seen [$net getName]]} {
      fail "chain $in loops back at net [$net getName]"
    }
    dict set seen [$net getName] 1
    set loads [scan_loads $net]
    if {[llength $loads] > 1} {
      fail "chain $in forks at net [$net getName] after [llength $flops] flops"
    }
    if {[llength $loads] == 1} {
      set flop [lindex $loads 0]
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        fail "chain $in ends at the open output of [$flop getName]"
      }
      continue
    }
    set net [next_net $net $target]
    if {$net eq "NULL"} {
      fail "chain $in is open after [llength $flops] flops"
    }
  }
  return $flops
}

# chain lengths
set chains {}
foreach in $scan(in) out $scan(out) {
  set flops [trace_chain $in $out]
  if {[llength $flops] == 0} {
    fail "chain $in -> $out holds no flop"
  }
  puts [format "chain %-12s -> %-12s %5d flops" $in $out [llength $flops]]
  lappend chains $flops
}

# bench header: chain lengths and port map
set channel [open $out_dir/scan_ports.svh w]
puts $channel "`define SCAN_DUT $design(top)"
puts $channel "`define SCAN_CHAINS [llength $chains]"
puts $channel "`define SCAN_LONGEST [tcl::mathfunc::max {*}[lmap flops $chains {llength $flops}]]"
puts $channel "`define SCAN_LENGTHS '{[join [lmap flops $chains {llength $flops}] {, }]}"
puts $channel "`define SCAN_PORTS \\"
set connections {}
set buses {}
set scan_in_bus [regsub {\[\d+\]$} [lindex $scan(in) 0] {}]
set scan_out_bus [regsub {\[\d+\]$} [lindex $scan(out) 0] {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [regsub {\[\d+\]$} [string map {\\ {}} [$bterm getName]] {}]
  if {$name in $buses} {
    continue
  }
  lappend buses $name
  if {$name eq $scan_in_bus} {
    set signal scan_in
  } elseif {$name eq $scan_out_bus} {
    set signal scan_out
  } elseif {$name eq $design(clock_port)} {
    set signal clk
  } elseif {$name eq $scan(enable)} {
    set signal scan_en
  } elseif {$name in {test_mode rst_n}} {
    set signal $name
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set signal "'0"
  } else {
    set signal ""
  }
  lappend connections "  .$name ($signal)"
}
puts $channel "[join $connections ", \\\n"]"
close $channel

# chain listing, first flop at the scan input
set channel [open $out_dir/scan_chains.txt w]
foreach in $scan(in) flops $chains {
  foreach flop $flops {
    puts $channel "$in [$flop getName]"
  }
}
close $channel

# A broken link for the bench's own test: one flop in the middle of the
# chain takes its scan data from the net ahead of its predecessor, so the
# chain is one flop short. The database is not written back.
if {[info exists ::env(BREAK_CHAIN)]} {
  set flops [lindex $chains $::env(BREAK_CHAIN)]
  set middle [expr {[llength $flops] / 2}]
  set flop [lindex $flops $middle]
  set previous [lindex $flops [expr {$middle - 1}]]
  set bypass [[$previous findITerm SCD] getNet]
  set iterm [$flop findITerm SCD]
  $iterm disconnect
  $iterm connect $bypass
  puts "broken link: [$flop getName] SCD now on [$bypass getName], bypassing [$previous getName]"
}

write_verilog $out_dir/netlist.v
if {![file exists $out_dir/netlist.v] || [file size $out_dir/netlist.v] == 0} {
  fail "no netlist written"
}
puts "netlist $out_dir/netlist.v"
