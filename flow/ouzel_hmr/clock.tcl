# ouzel_hmr clock balance across both levels

namespace eval clock {}

# Internal latency of the partition's clock pin at a corner, from its view:
# {min max} of the rising edge's clock tree path.
proc clock::partition_latency {view} {
  set channel [open $view r]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    flow::fail "clock: $view has no clk pin"
  }
  set range {}
  foreach kind {min max} {
    set pattern "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)"
    if {![regexp -start $start $pattern $text -> value]} {
      flow::fail "clock: $view gives no ${kind}_clock_tree_path on clk"
    }
    lappend range $value
  }
  return $range
}

proc clock::arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    flow::fail "clock: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc clock::pin_centre {iterm} {
  lassign [lindex [iterm_shapes [$iterm getInst] [[$iterm getMTerm] getName]] 0] layer x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc clock::mean_arrival {pins} {
  return [lindex [statistics [lmap pin $pins {arrival $pin}]] 1]
}

# Mean late arrival at the top's core-clock registers.
proc clock::register_mean {} {
  set times {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend times [arrival $pin]
    }
  }
  return [lindex [statistics $times] 1]
}

proc clock::statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Registers below a clock gate, through the buffers of its subtree.
proc clock::gated_registers {gate} {
  set registers {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[scan::is_register $inst]} {
          lappend registers $inst
        } elseif {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set front $next
  }
  return $registers
}

proc clock::inst_pin {inst pin} {
  return [get_pins [string map {\\ {}} [$inst getName]]/$pin]
}

# Registers that capture the read data of one SRAM port (outputs matching
# pattern), through logic but not past a register.
proc clock::sram_readers {inst pattern} {
  set front {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match $pattern [[$iterm getMTerm] getName]]} {
      lappend front [$iterm getNet]
    }
  }
  set seen [dict create]
  set readers {}
  for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[dict exists $seen $load] || [[$load getMaster] isBlock]} {
          continue
        }
        dict set seen $load 1
        if {[scan::is_register $load]} {
          lappend readers $load
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $readers
}

# Late arrivals at the slow corner (the worst of the corners loaded) at the
# top's registers, the SRAM clock pins and, through their views, the
# partitions' registers. Insertion delay and skew are taken over all of them.
proc clock::report_balance {file} {
  global design scan
  set block [ord::get_db_block]
  set lines {}

  set arrivals [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set arrivals [get_full_name $pin] [arrival $pin]
  }
  set registers {}
  dict for {name time} $arrivals {
    if {[string match */CLK $name]} {
      lappend registers $time
    }
  }
  lassign [statistics $registers] register_min register_mean register_max
  lappend lines [format "top registers    %5d   min %6.3f  mean %6.3f  max %6.3f ns" \
    [llength $registers] $register_min $register_mean $register_max]
  set earliest $register_min
  set latest $register_max

  foreach inst [insts_of_master $design(sram)] {
    set name [string map {\\ {}} [$inst getName]]
    set times {}
    foreach pin_name {clk0 clk1} {
      if {![dict exists $arrivals $name/$pin_name]} {
        flow::fail "clock: $name/$pin_name is not clocked by core_clk"
      }
      lappend times [dict get $arrivals $name/$pin_name]
    }
    set notes {}
    foreach pin_name {clk0 clk1} output {dout0* dout1*} time $times {
      set captures {}
      foreach reader [sram_readers $inst $output] {
        set key "[string map {\\ {}} [$reader getName]]/CLK"
        if {[dict exists $arrivals $key]} {
          lappend captures [dict get $arrivals $key]
        }
      }
      if {[llength $captures] > 0} {
        lassign [statistics $captures] capture_min capture_mean capture_max
        lappend notes [format "%s %+.3f against its %d readers' mean (%.3f to %.3f)" \
          $pin_name [expr {$time - $capture_mean}] [llength $captures] $capture_min $capture_max]
      }
    }
    set capture_text [expr {[llength $notes] ? [join $notes ", "] : "no readers"}]
    lappend lines [format "%-16s clk0 %6.3f  clk1 %6.3f ns, %s" $name {*}$times $capture_text]
    set earliest [tcl::mathfunc::min $earliest {*}$times]
    set latest [tcl::mathfunc::max $latest {*}$times]
  }

  lassign [partition_latency $::env(PARTITION_LIB)] internal_min internal_max
  set means [list $register_mean]
  foreach inst [insts_of_master $design(partition)] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $arrivals $name/clk]} {
      flow::fail "clock: $name/clk is not clocked by core_clk"
    }
    set pin_time [dict get $arrivals $name/clk]
    set low [expr {$pin_time + $internal_min}]
    set high [expr {$pin_time + $internal_max}]
    lappend lines [format "%-16s clk  %6.3f ns, its registers %6.3f to %6.3f ns (view: %.3f to %.3f inside)" \
      $name $pin_time $low $high $internal_min $internal_max]
    set earliest [tcl::mathfunc::min $earliest $low]
    set latest [tcl::mathfunc::max $latest $high]
    lappend means [expr {($low + $high) / 2.0}]
  }
  lappend lines [format "insertion delay from %s: %.3f ns at most" $scan(source,core) $latest]
  lappend lines [format "skew over every register and SRAM of both levels: %.3f ns" [expr {$latest - $earliest}]]
  lappend lines [format "spread of the top's mean and the partitions' midpoints: %.3f ns" \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]

  set channel [open $file w]
  puts $channel "late clock arrival at $design(slow), from $scan(source,core)"
  puts $channel [join $lines "\n"]
  close $channel
  foreach line $lines {
    puts "clock balance: $line"
  }
}

# Boxes, in dbu, that no clock buffer may stand on: macros with a margin and
# hard placement blockages (the PLL's halo, the channels between partitions).
proc clock::keepout_boxes {margin} {
  set block [ord::get_db_block]
  set grow [dbu $margin]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  return $boxes
}

proc clock::blocked {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# Nearest point outside every keep-out box, by stepping out of the box that
# holds the point through its nearest side.
proc clock::clear_point {boxes x y} {
  for {set step 0} {$step < 6} {incr step} {
    set box [blocked $boxes $x $y]
    if {$box eq ""} {
      return [list $x $y]
    }
    lassign $box x0 y0 x1 y1
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 1}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 1}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  flow::fail "clock: no clear point near [um $x] [um $y]"
}

proc clock::place_buffer {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc clock::add_buffer {master_name name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  place_buffer $inst $x $y
  return $net
}

# Tree buffers whose loads lie well away from them move to the loads'
# centre where that is clear of the macros. The builder left branch buffers
# at a macro's edge with their loads beyond it, so a read column's leaves
# hung on 1 mm of wire round u_bank2. Deepest buffers move first, since a
# buffer's centre depends on where its loads stand.
proc clock::centre_buffers {pattern reach margin} {
  set block [ord::get_db_block]
  set boxes [keepout_boxes $margin]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm X] ne "NULL"} {
      lappend buffers [list $inst [depth $inst]]
    }
  }
  set moved 0
  foreach entry [lsort -integer -decreasing -index 1 $buffers] {
    set inst [lindex $entry 0]
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [flow::centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    lassign [flow::centre $inst] x y
    if {[um [expr {abs($centre_x - $x) + abs($centre_y - $y)}]] <= $reach} {
      continue
    }
    if {[blocked $boxes $centre_x $centre_y] ne ""} {
      continue
    }
    place_buffer $inst $centre_x $centre_y
    incr moved
  }
  puts "clock: $moved tree buffers moved onto their loads' centre"
}

# Buffers between the clock source and an instance
proc clock::depth {inst} {
  set depth 0
  while {$depth < 64} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $depth
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      return $depth
    }
    set inst $driver
    incr depth
  }
  return $depth
}

# The first cell above a clock net that is not a buffer: a clock gate, a
# port or the PLL. Two nets with the same one carry the same clock.
proc clock::tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isBlock] || ![regexp {__(clkbuf|buf|clkdlybuf4s\d+)_\d+$} $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return [$driver getName]
    }
  }
  return ""
}

# Registers far from the buffer that drives their clock, or whose clock
# slew at ss is over the given one, move to the nearest leaf buffer of the
# same clock. The builder hung some straight on branch nets
# (lb_rdata[115]_reg with 0.74 ns of slew at ss), and repair moved others
# away from their leaf after the tree was built (read_addr[29]_reg with
# 289 ps at tt in R10). The clock pin slew limit is 150 ps at tt. Slews come
# from whatever parasitics are loaded, so the ECO calls this on extracted
# ones.
proc clock::adopt_far_sinks {patterns reach slew buffer prefix} {
  set block [ord::get_db_block]
  set added 0
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set leaf 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set leaf 1
      }
    }
    if {$leaf && [$inst findITerm X] ne "NULL"} {
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL"} {
        dict lappend leaves [tree_root $net] [list $net {*}[flow::centre $inst]]
      }
    }
  }
  set limit [dbu $reach]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver findITerm X] eq "NULL"} {
      continue
    }
    set root [tree_root $net]
    lassign [flow::centre $driver] dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![scan::is_register [$iterm getInst]]} {
        continue
      }
      lassign [flow::centre [$iterm getInst]] x y
      set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      if {abs($x - $dx) + abs($y - $dy) <= $limit && [get_property $pin slew_max_rise] <= $slew} {
        continue
      }
      set best ""
      set best_distance $limit
      if {[dict exists $leaves $root]} {
        foreach leaf [dict get $leaves $root] {
          lassign $leaf leaf_net lx ly
          set distance [expr {abs($x - $lx) + abs($y - $ly)}]
          if {$distance < $best_distance && $leaf_net ne $net} {
            set best $leaf_net
            set best_distance $distance
          }
        }
      }
      # With no leaf in reach, the register gets a leaf buffer of its own
      # beside it, which later far registers of that clock may share. The
      # buffer is a sibling of the register's driver, on the driver's input,
      # since below the driver it put the register a stage late.
      if {$best eq ""} {
        set input $net
        if {[$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] ne "NULL"} {
          set input [[$driver findITerm A] getNet]
        }
        set best [add_buffer $buffer ${prefix}_[incr added] $input $x $y]
        dict lappend leaves $root [list $best $x $y]
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  puts "clock: $moved registers moved onto a nearer leaf of their clock, $added leaf buffers added for them"
  return [expr {$moved + $added}]
}

# Regions of the top's registers, by k-means on their places from a grid of
# starting centres, so that a run repeats exactly. Returns a list of
# {x y instances} in dbu.
proc clock::regions {insts columns rows rounds} {
  set points {}
  foreach inst $insts {
    lappend points [list $inst {*}[flow::centre $inst]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}] \
        [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]]
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set members [lrepeat [llength $centres] {}]
    foreach point $points {
      lassign $point inst x y
      set best 0
      set best_distance inf
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved {}
    set kept {}
    foreach group $members {
      if {[llength $group] == 0} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
      }
      lappend moved [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      lappend kept $group
    }
    set centres $moved
  }
  set regions {}
  foreach centre $centres group $kept {
    lappend regions [list {*}$centre [lmap point $group {lindex $point 0}]]
  }
  return $regions
}

# A chain of clock buffers from a net along a path of points (dbu), the
# first stage at the start and the others evenly spaced along the path,
# stepped clear of the macros. Returns the last stage's output net, named
# after the chain. With the chains' first stages spread out, the tree
# builder's repair put long-wire buffers on the PLL's net, past which the
# timer saw no clock.
proc clock::trunk {master name input path stages boxes} {
  set lengths {0.0}
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    lappend lengths [expr {[lindex $lengths end] + abs([lindex $end 0] - [lindex $start 0]) \
      + abs([lindex $end 1] - [lindex $start 1])}]
  }
  set total [lindex $lengths end]
  set net $input
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$total * $stage / double($stages)}]
    set leg 0
    while {$leg < [llength $path] - 2 && [lindex $lengths [expr {$leg + 1}]] < $along} {
      incr leg
    }
    lassign [lindex $path $leg] x0 y0
    lassign [lindex $path [expr {$leg + 1}]] x1 y1
    set span [expr {[lindex $lengths [expr {$leg + 1}]] - [lindex $lengths $leg]}]
    set part [expr {$span > 0 ? ($along - [lindex $lengths $leg]) / $span : 0.0}]
    lassign [clear_point $boxes [expr {round($x0 + ($x1 - $x0) * $part)}] \
      [expr {round($y0 + ($y1 - $y0) * $part)}]] x y
    set net [add_buffer $master ${name}_$stage $net $x $y]
  }
  $net rename $name
  return $net
}

# Length of a path of points (dbu) in um
proc clock::path_length {path} {
  set length 0
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    incr length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  return [um $length]
}

# Path for a trunk from the root to a point that keeps to the floorplan's
# channels: north to the channel between the SRAM rows, along it, and for a
# point beyond the line-buffer row, up the gap between line buffers nearest
# the point and along the gap under the partitions. Straight chains put
# their stages at the SRAMs' edges, and their wires over the read columns
# overflowed met4 there in global routing.
proc clock::channel_path {from_x from_y to_x to_y} {
  set banks {}
  set lines {}
  foreach inst [insts_of_master $::design(sram)] {
    set box [$inst getBBox]
    if {[$box yMin] < [dbu 300]} {
      lappend banks $box
    } else {
      lappend lines $box
    }
  }
  set bank_top [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
  set line_bottom [tcl::mathfunc::min {*}[lmap box $lines {$box yMin}]]
  set line_top [tcl::mathfunc::max {*}[lmap box $lines {$box yMax}]]
  set channel [expr {($bank_top + $line_bottom) / 2}]
  set path [list [list $from_x $from_y] [list $from_x $channel]]
  if {$to_y <= $line_top} {
    lappend path [list $to_x $channel] [list $to_x $to_y]
    return $path
  }
  set partition_bottom [tcl::mathfunc::min {*}[lmap inst [insts_of_master $::design(partition)] {[$inst getBBox] yMin}]]
  set upper [expr {($line_top + $partition_bottom) / 2}]
  set edges [lsort -integer [concat {*}[lmap box $lines {list [$box xMin] [$box xMax]}]]]
  set best ""
  foreach {left right} [lrange $edges 1 end-1] {
    set gap [expr {($left + $right) / 2}]
    if {$best eq "" || abs($gap - $to_x) < abs($best - $to_x)} {
      set best $gap
    }
  }
  lappend path [list $best $channel] [list $best $upper] [list $to_x $upper] [list $to_x $to_y]
  return $path
}

# Level groups of clock sinks: each entry is {pin location top}, where top
# is a clock pin or the buffer below which the group's sinks lie. A group
# whose sinks' mean arrival is more than the tolerance ahead of the latest
# group's gets buffers in front of the pin, placed at the location (um).
# The target stays at the first round's latest mean, and the delay of one
# buffer is measured again after each round: with a moving target and a
# guessed delay, the groups overshot one another in turn.
proc clock::level {entries master step tolerance rounds label} {
  set target ""
  for {set round 1} {$round <= $rounds} {incr round} {
    set means {}
    set ranges {}
    foreach entry $entries {
      lassign [statistics [lmap pin [sinks [lindex $entry 2]] {arrival $pin}]] low mean high
      lappend means $mean
      lappend ranges [format "%.3f/%.3f/%.3f" $low $mean $high]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}$means]
    } else {
      set moved 0.0
      set added 0
      foreach mean $means before $previous count $counts {
        if {$count > 0} {
          set moved [expr {$moved + $mean - $before}]
          incr added $count
        }
      }
      if {$added > 0 && $moved > 0} {
        set step [expr {$moved / $added}]
      }
    }
    puts [format "clock %s round %d: target %.3f ns, step %.3f ns, min/mean/max %s" \
      $label $round $target $step [join $ranges ", "]]
    set previous $means
    set counts {}
    foreach entry $entries mean $means {
      lassign $entry pin_name location
      # The nearest count of steps, one short on a long gap in the first
      # round, since the step is a guess until measured and a group that is
      # late can't be made earlier.
      set gap [expr {$target - $mean}]
      set count [expr {$gap <= $tolerance ? 0 : int(round($gap / $step))}]
      if {$round == 1 && $count >= 4} {
        incr count -1
      }
      lappend counts $count
      for {set number 0} {$number < $count} {incr number} {
        set pin [get_pins $pin_name]
        set name [string map {/ _} $pin_name]_delay_${round}_$number
        insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins $pin \
          -location $location -buffer_name $name -net_name ${name}_net
      }
    }
    if {[tcl::mathfunc::max {*}$counts] == 0} {
      return
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  puts "clock $label: WARNING not level after $rounds rounds"
}

# Clock sinks below a buffer, through buffers and clock gates, or the pin
# itself when it is not a buffer's. Registers that moved to another leaf
# after the tree was built count with that leaf's group. With a list of pin
# names, only loads on such pins count.
proc clock::sinks {top {pin_names {}}} {
  set inst [[ord::get_db_block] findInst $top]
  if {$inst eq "NULL"} {
    return [list [get_pins $top]]
  }
  set pins {}
  set front [list [[$inst findITerm X] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set output [$load findITerm X]
        if {$output eq "NULL"} {
          set output [$load findITerm GCLK]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        } elseif {[llength $pin_names] == 0 || [[$iterm getMTerm] getName] in $pin_names} {
          lappend pins [inst_pin $load [[$iterm getMTerm] getName]]
        }
      }
    }
    set front $next
  }
  return $pins
}

# Leaf buffers on a net, one at the centre of each cluster of about size
# registers, which it then drives. The name holds %d for the cluster.
proc clock::leaves {master pattern net insts size boxes} {
  set count [expr {max(1, int(ceil([llength $insts] / double($size))))}]
  set columns [expr {int(ceil(sqrt($count)))}]
  set rows [expr {int(ceil($count / double($columns)))}]
  set index 0
  foreach cluster [regions $insts $columns $rows 20] {
    lassign $cluster x y members
    lassign [clear_point $boxes $x $y] x y
    set leaf [add_buffer $master [format $pattern $index] $net $x $y]
    foreach member $members {
      set iterm [$member findITerm CLK]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr index
  }
}
