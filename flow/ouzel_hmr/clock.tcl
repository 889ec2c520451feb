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

# The builder hangs each clock gate on a leaf of the main tree and builds
# the gate's own subtree below it, so gated registers came 1 to 2 ns after
# the others. Each gate moves up to the main tree's buffer within reach whose
# arrival, with an allowance for the wire, lets its registers meet the
# ungated registers' mean.
proc clock::hoist_gates {tree_suffix reach {tries 4}} {
  set block [ord::get_db_block]
  set gates {}
  set gated [dict create]
  foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
      set registers [gated_registers $inst]
      lappend gates [list $inst $registers]
      foreach register $registers {
        dict set gated $register 1
      }
    }
  }
  set ungated {}
  foreach inst [$block getInsts] {
    if {[scan::is_register $inst] && ![dict exists $gated $inst] \
        && [scan::clock_source [[$inst findITerm CLK] getNet]] eq $::scan(source,core)} {
      lappend ungated [arrival [inst_pin $inst CLK]]
    }
  }
  set target [lindex [statistics $ungated] 1]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[string match *$tree_suffix [$inst getName]] && [$inst findITerm X] ne "NULL"} {
      lappend candidates [list $inst [arrival [inst_pin $inst X]] {*}[flow::centre $inst]]
    }
  }
  if {[llength $candidates] == 0} {
    flow::fail "clock: no buffer of the main tree ends in $tree_suffix"
  }
  foreach gate $gates {
    lassign $gate inst registers
    if {[llength $registers] == 0} {
      continue
    }
    set clock_arrival [arrival [inst_pin $inst CLK]]
    set branch [expr {[mean_arrival [lmap register $registers {inst_pin $register CLK}]] - $clock_arrival}]
    set wanted [expr {$target - $branch}]
    lassign [flow::centre $inst] gx gy
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate buffer time bx by
      set distance [um [expr {abs($bx - $gx) + abs($by - $gy)}]]
      if {$distance <= $reach} {
        lappend ranked [list $buffer $time [expr {abs($time + $distance * $::cts(wire_delay) - $wanted)}]]
      }
    }
    if {[llength $ranked] == 0} {
      puts "clock: [$inst getName] keeps its place, no tree buffer within $reach um"
      continue
    }

    # The wire allowance is rough over long distances, so the first few
    # candidates are tried and the one whose registers land nearest the
    # target is kept.
    set clock_pin [$inst findITerm CLK]
    set home [$clock_pin getNet]
    set best $home
    set best_error [expr {abs($clock_arrival + $branch - $target)}]
    foreach candidate [lrange [lsort -real -index 2 $ranked] 0 [expr {$tries - 1}]] {
      lassign $candidate buffer time
      $clock_pin disconnect
      $clock_pin connect [[$buffer findITerm X] getNet]
      estimate_parasitics -placement
      set landed [mean_arrival [lmap register $registers {inst_pin $register CLK}]]
      if {abs($landed - $target) < $best_error} {
        set best [[$buffer findITerm X] getNet]
        set best_error [expr {abs($landed - $target)}]
      }
    }
    $clock_pin disconnect
    $clock_pin connect $best
    estimate_parasitics -placement
    puts [format "clock: %s (%d registers, %.3f ns below it) from %.3f ns onto %s, %.3f ns from the target" \
      [$inst getName] [llength $registers] $branch $clock_arrival [$best getName] $best_error]
  }
  puts [format "clock: ungated registers' mean %.3f ns" $target]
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
