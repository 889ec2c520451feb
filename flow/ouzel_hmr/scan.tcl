# ouzel_hmr scan procedures

namespace eval scan {}

# Clock source of a register's clock net, traced back through buffers,
# inverters and clock gates: a port name or INSTANCE/PIN of a macro output.
proc scan::clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [string map {\\ {}} [$bterm getName]]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc scan::is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" \
    && ([$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL")}]
}

# Registers by domain: core, apb and ref, from the settings' clock sources.
# A register on any other source stops the stage.
proc scan::registers_by_domain {} {
  global scan
  set domains [dict create core {} apb {} ref {}]
  set strays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    set domain ""
    foreach name {core apb ref} {
      if {$source eq $scan(source,$name)} {
        set domain $name
      }
    }
    if {$domain eq ""} {
      lappend strays "[$inst getName] ($source)"
    } else {
      dict lappend domains $domain $inst
    }
  }
  if {[llength $strays] > 0} {
    flow::fail "scan: [llength $strays] registers on no known clock, first: [lrange $strays 0 4]"
  }
  return $domains
}

# Flops become scan flops, except those of the reference domain: the lock
# synchronizer is the only logic there, test mode releases the core reset
# without it, and no chain may cross clocks.
proc scan::replace {} {
  set domains [registers_by_domain]
  set exempt [dict get $domains ref]
  foreach inst $exempt {
    $inst setDoNotTouch 1
  }
  set_dft_config -clock_mixing no_mix
  scan_replace
  foreach inst $exempt {
    $inst setDoNotTouch 0
  }
  foreach domain {core apb ref} {
    puts [format "scan: %-4s domain %5d registers" $domain [llength [dict get $domains $domain]]]
  }
  puts "scan: left plain: [lmap inst $exempt {$inst getName}]"
}

# Flops whose D pin the net reaches, directly or through buffers that
# placement may have put between the stages.
proc scan::d_loads {net flops} {
  set found {}
  set front [list $net]
  for {set depth 0} {$depth < 4 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D" && $load in $flops} {
          lappend found $load
        } elseif {$pin eq "A" && [string match *__buf_* [[$load getMaster] getName]]} {
          lappend next [[$load findITerm X] getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

# A synchronizer's first stage is kept in front of its second stage, so
# that no chain ends on it and its output feeds nothing but the second
# stage. Units are lists of flops that stay together, in chain order.
proc scan::units {flops} {
  global scan
  set second [dict create]
  foreach inst $flops {
    if {![string match $scan(sync_first) [$inst getName]]} {
      continue
    }
    set followers [d_loads [[$inst findITerm Q] getNet] $flops]
    if {[llength $followers] != 1} {
      flow::fail "scan: synchronizer [$inst getName] has [llength $followers] second stages"
    }
    dict set second $inst [lindex $followers 0]
  }
  set seconds [dict values $second]
  set units {}
  foreach inst $flops {
    if {$inst in $seconds} {
      continue
    }
    if {[dict exists $second $inst]} {
      lappend units [list $inst [dict get $second $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc scan::unit_entry {unit} {
  return [list $unit {*}[flow::centre [lindex $unit 0]]]
}

# Units in bands of band_height, walked east and west in turn: from north
# to south for a core chain, and from south to north for the APB chain, whose
# ports share the west edge. An even number of bands ends the walk at the
# west.
proc scan::serpentine {units band_height from} {
  set entries [lmap unit $units {unit_entry $unit}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ys [lmap entry $entries {lindex $entry 2}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set bands [expr {max(2, 2 * round(($high - $low) / (2.0 * $band_height * $dbu)))}]
  set step [expr {max(1.0, double($high - $low + 1) / $bands)}]
  set groups [dict create]
  foreach entry $entries {
    set band [expr {min($bands - 1, int(([lindex $entry 2] - $low) / $step))}]
    if {$from eq "north"} {
      set band [expr {$bands - 1 - $band}]
    }
    dict lappend groups $band $entry
  }
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    if {![dict exists $groups $band]} {
      continue
    }
    set direction [expr {$band % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 1 [dict get $groups $band]] {
      lappend order {*}[lindex $entry 0]
    }
  }
  return $order
}

# Core units cut by x into slices of equal flop count, west to east, so
# that the chains of u_head0 take the west end of the die.
proc scan::slices {units count} {
  set sorted [lsort -integer -index 1 [lmap unit $units {unit_entry $unit}]]
  set total 0
  foreach entry $sorted {
    incr total [llength [lindex $entry 0]]
  }
  set slices {}
  set slice {}
  set taken 0
  foreach entry $sorted {
    lappend slice [lindex $entry 0]
    incr taken [llength [lindex $entry 0]]
    if {$taken >= ([llength $slices] + 1) * $total / double($count) && [llength $slices] < $count - 1} {
      lappend slices $slice
      set slice {}
    }
  }
  lappend slices $slice
  return $slices
}

# Zone of a point: the gap between the macros on either side of it in the
# macro row that it lies in, or "open" outside every macro row. A chain
# walks one zone after another, so that it crosses an SRAM once per zone
# and not once per band: only met5 runs over an SRAM, and the straps there
# leave rows with no track at all.
proc scan::zone {x y boxes} {
  set west -inf
  set east inf
  set row {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y < $y0 || $y > $y1} {
      continue
    }
    lappend row $y0 $y1
    if {$x1 <= $x && $x1 > $west} {
      set west $x1
    }
    if {$x0 >= $x && $x0 < $east} {
      set east $x0
    }
  }
  if {[llength $row] == 0} {
    return open
  }
  return [list [tcl::mathfunc::min {*}$row] [tcl::mathfunc::max {*}$row] $west $east]
}

proc scan::macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Units of one chain zone by zone, northernmost zone first, each zone in
# bands from north to south.
proc scan::order_by_zone {units band_height} {
  set boxes [macro_boxes]
  set zones [dict create]
  foreach unit $units {
    lassign [flow::centre [lindex $unit 0]] x y
    dict lappend zones [zone $x $y $boxes] [list $unit $x $y]
  }
  set ranked {}
  dict for {zone entries} $zones {
    set top [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
    set west [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    lappend ranked [list $zone $top $west]
  }
  set order {}
  foreach zone [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $ranked]] {
    set entries [dict get $zones [lindex $zone 0]]
    lappend order {*}[serpentine [lmap entry $entries {lindex $entry 0}] $band_height north]
  }
  return $order
}

proc scan::partition_pin_net {inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    flow::fail "scan: no partition $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    flow::fail "scan: $inst_name has no pin $pin_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${inst_name}_[string map {[ _ ] {}} $pin_name]"]
    $iterm connect $net
  }
  foreach other [$net getITerms] {
    if {$other ne $iterm && [$other isInputSignal]} {
      flow::fail "scan: $inst_name/$pin_name already drives [[$other getInst] getName]"
    }
  }
  return $net
}

proc scan::link {head order buffer} {
  set previous $head
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [flow::output_net $inst Q]
  }
  [$buffer findITerm A] connect $previous
}

# Chains by location. Chain k (0 to 7) starts at scan_in[k], runs through
# chain k%2 of partition u_head(k/2) and then through a share of the top's
# core flops to scan_out[k]. Chain 8 holds the APB domain's flops.
proc scan::stitch {} {
  global scan
  set flops [flow::scan_flops]
  set domains [dict create core {} apb {}]
  foreach inst $flops {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq $scan(source,core)} {
      dict lappend domains core $inst
    } elseif {$source eq $scan(source,apb)} {
      dict lappend domains apb $inst
    } else {
      flow::fail "scan: scan flop [$inst getName] is clocked from '$source'"
    }
  }

  set enable_net [[flow::find_port $scan(enable)] getNet]
  foreach inst $flops {
    [$inst findITerm SCE] connect $enable_net
  }

  set chains {}
  set core_chains [llength $scan(core_out)]
  set slices [slices [units [dict get $domains core]] $core_chains]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set partition "$scan(partition)[expr {$chain / 2}]"
    set pin "scan_out\[[expr {$chain % 2}]\]"
    set head [partition_pin_net $partition $pin]
    set order [order_by_zone [lindex $slices $chain] $scan(band_height)]
    link $head $order [flow::scan_out_buffer $chain]
    lappend chains [list "scan_in\[$chain\]" $partition/$pin [lindex $scan(core_out) $chain] $order]
  }

  set order [serpentine [units [dict get $domains apb]] $scan(band_height) south]
  set bterm [flow::find_port $scan(apb_in)]
  set head [$bterm getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create [ord::get_db_block] scan_apb_in]
    $bterm connect $head
  }
  link $head $order [flow::scan_out_buffer $core_chains]
  lappend chains [list $scan(apb_in) {} $scan(apb_out) $order]

  flow::check_scan_inputs
  set channel [open [flow::report_dir]/scan_chains.txt w]
  foreach chain $chains {
    lassign $chain in through out order
    set line [format "scan chain %-12s %-22s -> %-12s %4d top flops, %s ... %s" $in $through $out \
      [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts $line
    puts $channel $line
  }
  close $channel
  return $chains
}
