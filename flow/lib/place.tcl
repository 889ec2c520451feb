# Placement procedures

proc flow::find_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    flow::fail "no port $name"
  }
  return $bterm
}

proc flow::scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flow::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flow::output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Order flops by location: the core is cut into one horizontal slice per
# chain, and each slice into an even number of bands walked east and west
# in turn, so that every chain starts and ends at the west edge where its
# scan ports are.
proc flow::order_chains {flops chains band_height} {
  set sorted [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set total [llength $sorted]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set slice [lrange $sorted $first $last]
    set low [lindex $slice 0 2]
    set high [lindex $slice end 2]
    set bands [expr {max(2, 2 * round(($high - $low) / (2.0 * $band_height * $dbu)))}]
    set step [expr {max(1.0, double($high - $low + 1) / $bands)}]
    set groups [dict create]
    foreach entry $slice {
      set band [expr {min($bands - 1, int(([lindex $entry 2] - $low) / $step))}]
      dict lappend groups $band $entry
    }
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
      if {![dict exists $groups $band]} {
        continue
      }
      set direction [expr {$band % 2 == 0 ? "-increasing" : "-decreasing"}]
      foreach entry [lsort -integer $direction -index 1 [dict get $groups $band]] {
        lappend order [lindex $entry 0]
      }
    }
    lappend orders $order
  }
  return $orders
}

# Each scan output gets a net and a buffer of its own before placement.
# The RTL ties the scan outputs low, and once remove_buffers has taken out
# the synthesis buffers they share the tie's net.  The edits are made here
# rather than after global placement, since removing the tie there left the
# timer with stale pins and repair_design crashed.  The buffer's input stays
# open until the chain is stitched.
proc flow::isolate_scan_outputs {outs buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set index 0
  foreach out $outs {
    set bterm [find_port $out]
    set old [$bterm getNet]
    set net [odb::dbNet_create $block "scan_out_net_$index"]
    $bterm disconnect
    $bterm connect $net
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
    [$buffer findITerm X] connect $net
    if {$old ne "NULL"} {
      remove_dead_drivers $old
    }
    incr index
  }
}

# Take out the cells that only drove a net that lost its last load, back
# through buffers to the tie cell.
proc flow::remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![string match *__conb_* $master] && ![string match *__buf_* $master]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

proc flow::scan_out_buffer {index} {
  set buffer [[ord::get_db_block] findInst "scan_out_buffer_$index"]
  if {$buffer eq "NULL"} {
    flow::fail "no scan_out_buffer_$index; the floorplan stage makes it"
  }
  return $buffer
}

proc flow::stitch_scan {ins outs enable band_height {input_buffer ""}} {
  set flops [scan_flops]
  set chains [llength $ins]
  if {[llength $flops] < $chains} {
    flow::fail "only [llength $flops] scan flops for $chains chains"
  }
  set enable_net [[find_port $enable] getNet]
  foreach inst $flops {
    [$inst findITerm SCE] connect $enable_net
  }
  set report {}
  foreach order [order_chains $flops $chains $band_height] in $ins out $outs {
    set previous [[find_port $in] getNet]
    # Ports are buffered before the chains exist, so a scan input gets its
    # buffer here, at the chain's first flop.
    if {$input_buffer ne ""} {
      set block [ord::get_db_block]
      set index [llength $report]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $input_buffer] scan_in_buffer_$index]
      set net [odb::dbNet_create $block scan_in_net_$index]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $net
      $buffer setLocation {*}[[lindex $order 0] getLocation]
      $buffer setPlacementStatus PLACED
      set previous $net
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }
    set buffer [scan_out_buffer [llength $report]]
    [$buffer findITerm A] connect $previous
    lappend report [list $in $out [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  check_scan_inputs
  foreach chain $report {
    lassign $chain in out length head tail
    puts "scan chain $in -> $out: $length flops, $head ... $tail"
  }
  return $report
}

proc flow::check_scan_inputs {} {
  set open {}
  foreach inst [scan_flops] {
    foreach pin {SCD SCE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend open "[$inst getName]/$pin"
      }
    }
  }
  if {[llength $open] > 0} {
    flow::fail "[llength $open] scan pins open, first: [lrange $open 0 9]"
  }
}
