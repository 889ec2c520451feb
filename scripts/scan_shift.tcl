# Scan chains of a partition or of the top: netlist, chain lengths and bench header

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

# An input pin of a hardened block on the net, as INSTANCE/PIN.
proc block_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}

# The next link of a chain may sit behind repair buffers and hold delay
# cells, a long string of them where a chain crosses the die, so search for
# a net with a scan load, the block's scan input that the chain enters, or
# the target net.
proc next_net {net target {block_pin ""}} {
  set front [list $net]
  for {set depth 0} {$depth < 40 && [llength $front] > 0} {incr depth} {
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
        if {$output eq $target || [llength [scan_loads $output]] > 0 || ($block_pin ne "" && $block_pin in [block_loads $output])} {
          return $output
        }
        lappend following $output
      }
    }
    set front $following
  }
  return NULL
}

# Flops from net to target net. With a block pin given, the walk must first
# reach that pin and then goes on from the block's output pin of the same
# chain.
proc trace_chain {label net target {block_in ""} {block_out ""}} {
  set flops {}
  set seen [dict create]
  set entered [expr {$block_in eq ""}]
  while {$net ne $target} {
    if {[dict exists $seen [$net getName]]} {
      fail "chain $label loops back at net [$net getName]"
    }
    dict set seen [$net getName] 1
    set loads [scan_loads $net]
    set blocks [block_loads $net]
    if {!$entered && $block_in in $blocks} {
      if {[llength $loads] > 0} {
        fail "chain $label forks at net [$net getName] before $block_in"
      }
      lassign [split $block_out /] inst_name pin_name
      set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "chain $label ends at the open pin $block_out"
      }
      set entered 1
      continue
    }
    if {[llength $loads] > 1} {
      fail "chain $label forks at net [$net getName] after [llength $flops] flops"
    }
    if {[llength $loads] == 1} {
      if {!$entered} {
        fail "chain $label reaches [[lindex $loads 0] getName] before $block_in"
      }
      set flop [lindex $loads 0]
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        fail "chain $label ends at the open output of [$flop getName]"
      }
      continue
    }
    set net [next_net $net $target [expr {$entered ? "" : $block_in}]]
    if {$net eq "NULL"} {
      fail "chain $label is open after [llength $flops] flops"
    }
  }
  if {!$entered} {
    fail "chain $label never reaches $block_in"
  }
  return $flops
}

# chains, a partition's from port to port
set chains {}
set lengths {}
if {![info exists ::env(PARTITION_CHAINS)]} {
  set scan_ins $scan(in)
  foreach in $scan(in) out $scan(out) {
    set flops [trace_chain $in [port_net $in] [port_net $out]]
    puts [format "chain %-12s -> %-12s %5d flops" $in $out [llength $flops]]
    lappend chains $flops
    lappend lengths [llength $flops]
  }
} else {
  # the top's through the partitions, then the APB chain
  if {![file readable $::env(PARTITION_CHAINS)]} {
    fail "PARTITION_CHAINS $::env(PARTITION_CHAINS) is missing"
  }
  set partition_length [dict create]
  set channel [open $::env(PARTITION_CHAINS) r]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line in out length
    dict set partition_length $out $length
  }
  close $channel

  set scan_ins {}
  set index 0
  foreach out $scan(core_out) {
    set partition "$scan(partition)[expr {$index / 2}]"
    set block_in "$partition/scan_in\[[expr {$index % 2}]\]"
    set block_out "$partition/scan_out\[[expr {$index % 2}]\]"
    set in "scan_in\[$index\]"
    set flops [trace_chain $in [port_net $in] [port_net $out] $block_in $block_out]
    set inside [dict get $partition_length "scan_out\[[expr {$index % 2}]\]"]
    puts [format "chain %-12s -> %-12s %5d flops: %5d in %s, %4d at the top" $in $out \
      [expr {$inside + [llength $flops]}] $inside $partition [llength $flops]]
    lappend scan_ins $in
    lappend chains $flops
    lappend lengths [expr {$inside + [llength $flops]}]
    incr index
  }
  set flops [trace_chain $scan(apb_in) [port_net $scan(apb_in)] [port_net $scan(apb_out)]]
  puts [format "chain %-12s -> %-12s %5d flops at the top" $scan(apb_in) $scan(apb_out) [llength $flops]]
  lappend scan_ins $scan(apb_in)
  lappend chains $flops
  lappend lengths [llength $flops]

  # Every scan flop of the top on exactly one chain
  set on_chain [dict create]
  foreach flops $chains {
    foreach flop $flops {
      dict set on_chain $flop 1
    }
  }
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL" && ![dict exists $on_chain $inst]} {
      lappend missing [$inst getName]
    }
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] scan flops on no chain, first: [lrange $missing 0 4]"
  }
}

foreach in $scan_ins flops $chains {
  if {[llength $flops] == 0} {
    fail "chain $in holds no flop in $design(top)"
  }
}

# chain lengths for the level above
set channel [open $out_dir/chains.txt w]
foreach in $scan_ins out $scan(out) length $lengths {
  puts $channel "$in $out $length"
}
close $channel

# bench header: chain lengths and port map
set channel [open $out_dir/scan_ports.svh w]
puts $channel "`define SCAN_DUT $design(top)"
puts $channel "`define SCAN_CHAINS [llength $chains]"
puts $channel "`define SCAN_LONGEST [tcl::mathfunc::max {*}$lengths]"
puts $channel "`define SCAN_LENGTHS '{[join $lengths {, }]}"
puts $channel "`define SCAN_PORTS \\"
set connections {}
set buses {}
set scan_in_bus [regsub {\[\d+\]$} [lindex $scan_ins 0] {}]
set scan_out_bus [regsub {\[\d+\]$} [lindex $scan(out) 0] {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  # The netlist keeps bus ports, so the bench connects each bus once.
  set name [regsub {\[\d+\]$} [string map {\\ {}} [$bterm getName]] {}]
  if {$name in $buses} {
    continue
  }
  lappend buses $name
  if {$name eq $scan_in_bus} {
    set signal scan_in
  } elseif {$name eq $scan_out_bus} {
    set signal scan_out
  } elseif {$name in {clk ref_clk apb_pclk}} {
    set signal clk
  } elseif {$name eq $scan(enable)} {
    set signal scan_en
  } elseif {$name in {test_mode rst_n apb_presetn}} {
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

# chain listing, first flop of the level at the scan input
set channel [open $out_dir/scan_chains.txt w]
foreach in $scan_ins flops $chains {
  foreach flop $flops {
    puts $channel "$in [$flop getName]"
  }
}
close $channel

# A broken link for the bench's own test: one flop of the level in the
# middle of the chain takes its scan data from the net ahead of its
# predecessor, so the chain is one flop short. The database is not written
# back.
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

write_verilog $out_dir/netlist_bits.v
if {![file exists $out_dir/netlist_bits.v] || [file size $out_dir/netlist_bits.v] == 0} {
  fail "no netlist written to $out_dir/netlist_bits.v"
}

# The top connects a partition by buses, as its Liberty view has them, and
# so does the bench. Where a netlist has one port a bit, its module is
# renamed, and a wrapper of the old name joins the bits into buses.
set channel [open $out_dir/netlist_bits.v r]
set text [read $channel]
close $channel
if {![regexp -line {^\s*(input|output)\s+\\\S+\[\d+\]\s*;} $text]} {
  file rename -force $out_dir/netlist_bits.v $out_dir/netlist.v
  puts "netlist $out_dir/netlist.v"
  exit 0
}
if {![regsub "module $design(top) \\(" $text "module $design(top)_bits (" text]} {
  fail "no module $design(top) in the netlist"
}
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$bterm getName]]
  set base $name
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  dict set directions $base [string tolower [$bterm getIoType]]
  if {![dict exists $widths $base] || $bit + 1 > [dict get $widths $base]} {
    dict set widths $base [expr {$bit + 1}]
  }
}
set declarations {}
set connections {}
dict for {base width} $widths {
  set direction [dict get $directions $base]
  if {$width == 0} {
    lappend declarations "  $direction $base;"
    lappend connections "    .$base ($base)"
  } else {
    lappend declarations "  $direction \[[expr {$width - 1}]:0\] $base;"
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend connections "    .\\$base\[$bit\] ($base\[$bit\])"
    }
  }
}
set channel [open $out_dir/netlist.v w]
puts $channel $text
puts $channel "module $design(top) ([join [dict keys $widths] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design(top)_bits bits ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel
puts "netlist $out_dir/netlist.v"
