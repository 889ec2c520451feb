# head_raster clock tree

source flow/lib/setup.tcl
source flow/lib/clock.tcl
source flow/lib/pdn.tcl
source flow/lib/report.tcl
flow::settings $::env(SETTINGS)
set out $::env(OUT_DIR)
set corners [list $design(slow) $design(fast)]

flow::load $out/3_place.odb $::env(SDC)
# No padding in this stage: with one site a side, legalizing the balance
# cells and hold buffers moved cells up to 395 um and cost 20 ns of setup
# (run R20). The route stage drops it for the same reason.
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# tree
# The clock gates stand beside their enable logic all over the block. A
# row of pin buffers beside the clock pin drives them and one root buffer for
# the ungated registers of each quadrant, and the builder makes a tree below
# each quadrant root and each gate only. Left to the builder, the gates were
# sinks of the register tree, 2.93 ns on average at ss (run R12's trials).
# One pin buffer for the 44 gates of run R20 gave the gates their clock at
# 1.05 ns and the registers 2.72 ns on average, and a builder's tree above the
# gates 3.10 ns. The gates take the strongest gate of the family: sdlclkp_1
# gave the first buffer of its subtree half a nanosecond of delay.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $cts(clock_gate)]
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
proc clock_buffer {name x y input} {
  global cts
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(root_buffer)] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}
set port_net [$block findNet $design(clock_port)]
set clock_loads [$port_net getITerms]
set pin_box [[lindex [[$block findBTerm $design(clock_port)] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$pin_box yMax] + [ord::microns_to_dbu $cts(pin_buffer_offset)]}]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
proc quadrant_of {inst} {
  lassign [$inst getLocation] x y
  return [expr {($x >= $::centre_x ? 1 : 0) + ($y >= $::centre_y ? 2 : 0)}]
}
set quadrants [dict create]
set tree_nets {}
set first_loads {}
foreach iterm $clock_loads {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[$inst getMaster] eq $gate_master} {
    lappend first_loads [list $inst CLK]
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  } else {
    dict lappend quadrants [quadrant_of $inst] $iterm
  }
}
set gate_count [llength $first_loads]
dict for {quadrant iterms} $quadrants {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $cts(root_buffer)] clock_quadrant_$quadrant]
  set net [odb::dbNet_create $block clock_quadrant_${quadrant}_net]
  $net setSigType CLOCK
  [$root findITerm X] connect $net
  $root setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $root setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend tree_nets [$net getName]
  lappend first_loads [list $root A]
}

# pin buffers
# Each pin buffer drives a few gates and roots in one direction from the pin,
# so that no first net spans the block.
set ordered {}
foreach load $first_loads {
  lassign [[lindex $load 0] getLocation] x y
  lappend ordered [list [expr {atan2($y - $pin_y, $x - $pin_x)}] {*}$load]
}
set ordered [lsort -real -index 0 $ordered]
set groups [expr {int(ceil([llength $ordered] / double($cts(pin_group))))}]
set size [expr {int(ceil([llength $ordered] / double($groups)))}]
for {set group 0} {$group < $groups} {incr group} {
  set x [expr {$pin_x + round(($group - ($groups - 1) / 2.0) * [ord::microns_to_dbu 11.04])}]
  set net [clock_buffer clock_pin_$group $x $pin_y $port_net]
  foreach entry [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
    lassign $entry angle inst pin
    [$inst findITerm $pin] connect $net
  }
}
puts "cts: [llength $tree_nets] trees, [dict size $quadrants] quadrant roots and $gate_count gates on $groups pin buffers"
flow::connect_supplies VPWR VGND
detailed_placement
# The builder reads the list of nets as one string of names. No dummy loads:
# with three corners loaded the builder finds no master for its dummy
# inverter and stops (CTS-0118). No non-default rule either, since repair
# after the tree and global routing are known to stop on the rule's nets
# (ODB-0445, GRT-0183).
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) -repair_clock_nets \
  -dont_use_dummy_load -apply_ndr none -clk_nets [join $tree_nets " "]
detailed_placement

# early registers
# The builder hangs a few registers on trunk nets and gives the small gated
# branches shallower trees, which left registers 0.65 ns ahead of the mean
# at ss.  Each clock net's early loads get a chain of cells of their own, chosen
# by the shortfall, so that the spread stays inside the skew budget of both
# levels.
proc register_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    # Flops and clock gates have a CLK pin, and only the flops count.
    if {![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
    }
  }
  return $arrivals
}
set ::balance_count 0
for {set round 1} {$round <= $cts(balance_rounds)} {incr round} {
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 1]}]
  }
  # The target stays at the first round's mean, since every inserted cell
  # moves the mean later.
  if {$round == 1} {
    set mean [expr {$total / [llength $arrivals]}]
  }
  set early [dict create]
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {$arrival < $mean - $cts(balance_tolerance)} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] [list $pin $arrival]
    }
  }
  puts [format "cts balance round %d: target %.3f ns, %d registers on %d nets earlier than %.3f ns" \
    $round $mean [llength [concat {*}[dict values $early]]] [dict size $early] [expr {$mean - $cts(balance_tolerance)}]]
  if {[dict size $early] == 0} {
    break
  }
  dict for {net entries} $early {
    set sum 0.0
    set iterms {}
    set x 0
    set y 0
    foreach entry $entries {
      set iterm [sta::sta_to_db_pin [lindex $entry 0]]
      lappend iterms $iterm
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set count [llength $entries]
    set shortfall [expr {$mean - $sum / $count}]
    set chosen [lindex $cts(balance_cells) 0 0]
    foreach {cells delay} [concat {*}$cts(balance_cells)] {
      if {$delay <= $shortfall + 0.05} {
        set chosen $cells
      }
    }

    # insert_buffer -load_pins crashed here, so the cells go in by hand.
    # The last cell of each chain is a strong clock buffer, since a delay
    # cell alone drove its loads with 370 ps of slew at tt.
    set block [ord::get_db_block]
    set net [[lindex $iterms 0] getNet]
    set location [list [expr {$x / $count}] [expr {$y / $count}]]
    foreach iterm $iterms {
      $iterm disconnect
    }
    foreach cell $chosen {
      set index [incr ::balance_count]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_balance_$index]
      set output [odb::dbNet_create $block clock_balance_net_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      set net $output
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  flow::connect_supplies VPWR VGND
  detailed_placement
}

# scan enable tree
# The SDC holds scan_en at 0, and repair leaves a constant net alone, so the
# port drove all 5,572 scan enables unbuffered (a slew of 115 ns).  The case
# is lifted for one repair_design pass and comes back with the SDC below.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# The port budgets count from the tree's mean arrival, so the SDC is read
# again before any repair sees the ports.
flow::constraints_after_tree $::env(SDC)
estimate_parasitics -placement
foreach line [flow::slack_summary $corners] {
  puts "cts before repair: $line"
}

# repair against the built tree
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement

# Legalizing the hold buffers pushed cells up to 98 um and cost 0.75 ns of
# setup, so setup is repaired once more around the buffers.
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100
detailed_placement
optimize_mirroring
flow::check_legal
flow::check_constrained

# clock reports
# One corner a report: with both, the latency report takes its minimum from
# the fast corner and its maximum from the slow one.
estimate_parasitics -placement
set dir [flow::report_dir]
file delete $dir/cts.skew.txt $dir/cts.latency.txt
foreach corner $corners {
  set channel [open $dir/cts.latency.txt a]
  puts $channel [format "%s: mean arrival at the registers %.3f ns" $corner [mean_clock_arrival core_clk $corner]]
  close $channel
  report_clock_latency -scenes $corner -include_internal_latency -digits 3 >> $dir/cts.latency.txt
  report_clock_skew -setup -scenes $corner -digits 3 >> $dir/cts.skew.txt
  report_clock_skew -hold -scenes $corner -digits 3 >> $dir/cts.skew.txt
}

# timing reports
flow::report_timing cts $corners 10
flow::save $out/4_cts.odb
