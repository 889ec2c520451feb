# ouzel_hmr clock tree

set input_db 4_place.odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/clock.tcl
source $flow_dir/clock.tcl

set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) \
  -clock $route(clock_min_layer)-$floorplan(max_layer)
set_placement_padding -global -left $place(pad_sites) -right $place(pad_sites)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# macro clock pins off the core clock
# The tree builder puts macro clock pins on a tree of their own and balances
# it against the registers by the macros' insertion delay. That clocked SRAMs
# well before the flops that take their read data, and here it stopped in
# the latency balancer (signal 11), so the builder runs without insertion
# delay. The SRAM and partition clock pins leave the net. The SRAMs join the
# register tree once it is built, and the partitions get a branch of their
# own, balanced below.
set block [ord::get_db_block]
set root_net [[$block findITerm $scan(source,core)] getNet]
set sram_clock_pins {}
foreach inst [insts_of_master $design(sram)] {
  foreach pin_name {clk0 clk1} {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne $root_net} {
      flow::fail "cts: [$inst getName]/$pin_name is not on the core clock"
    }
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
set partition_clock_pins {}
foreach inst [insts_of_master $design(partition)] {
  set iterm [$inst findITerm $cts(partition_pin)]
  if {[$iterm getNet] ne $root_net} {
    flow::fail "cts: [$inst getName]/$cts(partition_pin) is not on the core clock"
  }
  lappend partition_clock_pins $iterm
  $iterm disconnect
}

# register tree
# The builder skips a net whose driver is the PLL's output (CTS-0122), so a
# root buffer beside the PLL takes every load.
# The root buffers stand clear of the PLL's halo: legalized against it, their
# pins were too close to the halo's routing obstruction for met1 spacing.
lassign [clock::pin_centre [$block findITerm $scan(source,core)]] root_x root_y
lassign [clock::clear_point [clock::keepout_boxes $cts(root_clearance)] [dbu $root_x] [dbu $root_y]] root_x root_y
set root_x [um $root_x]
set root_y [um $root_y]
set register_net [odb::dbNet_create $block core_clock]
$register_net setSigType CLOCK
set register_root [odb::dbInst_create $block [[ord::get_db] findMaster $cts(root_buffer)] core_clock_root]
$register_root setLocation [dbu $root_x] [dbu $root_y]
$register_root setPlacementStatus PLACED
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $register_net
  }
}
[$register_root findITerm A] connect $root_net
[$register_root findITerm X] connect $register_net

# partition branch
# A second root buffer beside the PLL drives a chain of clock buffers to each
# partition clock pin, every chain with the same number of stages, the last
# just south of the pin. Given the pins as one net, the builder moved the
# root buffer to their centre, and its long-wire repair then put buffers on
# the PLL's net, past which the timer saw no clock.
set partition_net [odb::dbNet_create $block partition_clock]
$partition_net setSigType CLOCK
set partition_root [odb::dbInst_create $block [[ord::get_db] findMaster $cts(root_buffer)] partition_clock_root]
$partition_root setLocation [dbu $root_x] [dbu $root_y]
$partition_root setPlacementStatus PLACED
[$partition_root findITerm A] connect $root_net
[$partition_root findITerm X] connect $partition_net
set boxes [clock::keepout_boxes $cts(keepout_margin)]
set targets {}
set longest 0
foreach iterm $partition_clock_pins {
  lassign [clock::pin_centre $iterm] x y
  set path [clock::channel_path [dbu $root_x] [dbu $root_y] [dbu $x] [dbu [expr {$y - $cts(pin_buffer_offset)}]]]
  lappend targets [list $iterm $path]
  set longest [tcl::mathfunc::max $longest [clock::path_length $path]]
}
set stages [expr {max(1, int(ceil($longest / $cts(trunk_spacing))))}]
set partition_chains {}
foreach target $targets {
  lassign $target iterm path
  set name [[$iterm getInst] getName]_clock
  $iterm connect [clock::trunk $cts(root_buffer) $name $partition_net $path $stages $boxes]
  lappend partition_chains [list ${name}_1/A [lmap value [flow::centre [$block findInst ${name}_1]] {um $value}] \
    [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
puts "cts: [llength $targets] partition trunks of $stages stages, the longest $longest um"

# clock gates
# The gates drive their own subtrees, and the synthesized sdlclkp_1 gave them
# 1.2 ns of slew at ss, so they take the strongest gate of the family.
set gate_master [[ord::get_db] findMaster $cts(clock_gate)]
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# register trunk
# The builder's own tree over the whole die stacked three of its levels
# within 100 um and hung the east end of the bank row on a 1.1 mm last hop,
# which spread the top's registers over 1.0 ns (run R12), and its trees
# below regional roots hung some registers a level above the others. The
# registers are split into regions instead, and each region and each group
# of nearby clock gates gets a chain of clkbuf_16 stages of its own from the
# root, every chain with the same number of stages. Each region root, and
# each gate through buffers at the centres of its registers, drives leaf
# buffers at the centres of clusters of registers.
set gates {}
set ungated {}
set others {}
foreach iterm [$register_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[$inst getMaster] eq $gate_master} {
    lappend gates $inst
  } elseif {[scan::is_register $inst]} {
    lappend ungated $inst
  } else {
    lappend others $iterm
  }
}
set groups {}
foreach region [clock::regions $ungated {*}$cts(region_grid) 20] {
  lassign $region x y insts
  lappend groups [list region $x $y $insts]
}
set gate_groups {}
foreach gate $gates {
  lassign [flow::centre $gate] x y
  set joined 0
  for {set index 0} {$index < [llength $gate_groups]} {incr index} {
    lassign [lindex $gate_groups $index] gx gy members
    if {[um [expr {abs($x - $gx) + abs($y - $gy)}]] <= $cts(gate_group_reach)} {
      lappend members $gate
      set count [llength $members]
      lset gate_groups $index [list [expr {($gx * ($count - 1) + $x) / $count}] \
        [expr {($gy * ($count - 1) + $y) / $count}] $members]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend gate_groups [list $x $y [list $gate]]
  }
}
foreach group $gate_groups {
  lappend groups [list gates {*}$group]
}

set longest 0
foreach group $groups {
  lassign $group kind x y
  set longest [tcl::mathfunc::max $longest [clock::path_length [clock::channel_path [dbu $root_x] [dbu $root_y] $x $y]]]
}
set stages [expr {max(1, int(ceil($longest / $cts(trunk_spacing))))}]
set tree_nets {}
set region_nets {}
set region_roots {}
set chains {}
set region_entries {}
set gated_entries {}
set levelled {}
set index 0
foreach group $groups {
  lassign $group kind x y insts
  # The gate and the buffers below it stand for two stages of a gate group's
  # chain: with full chains the gated registers came 1.2 to 2 ns after the
  # ungated ones, and everything else was delayed to meet them.
  set chain_stages [expr {$kind eq "gates" ? max(1, $stages - 2) : $stages}]
  set net [clock::trunk $cts(root_buffer) region_${index}_core_clock $register_net \
    [clock::channel_path [dbu $root_x] [dbu $root_y] $x $y] $chain_stages $boxes]
  lappend region_nets $net
  foreach inst $insts {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "cts: region %d, %s, %d loads, root at %.0f %.0f um" $index $kind [llength $insts] [um $x] [um $y]]
  set chain [list region_${index}_core_clock_1/A \
    [lmap value [flow::centre [$block findInst region_${index}_core_clock_1]] {um $value}] \
    region_${index}_core_clock_$chain_stages]
  lappend chains $chain
  if {$kind eq "region"} {
    lappend region_entries $chain
    lappend region_roots $net
    clock::leaves $cts(leaf_buffer) clkbuf_leaf_%d_region_${index}_core_clock $net $insts $cts(leaf_size) $boxes
    incr index
    continue
  }
  lappend gated_entries $chain

  # A gate group's root drives its few gates directly. A gate's registers
  # spread along the bank row (1.5 mm for each retire entry), so they are
  # split into regions too, each with a clock buffer at its centre on the
  # gate's output.
  foreach gate $insts {
    set gate_net [[$gate findITerm GCLK] getNet]
    set registers [clock::gated_registers $gate]
    set count [expr {max(1, int(ceil([llength $registers] / double($cts(gate_region_size)))))}]
    # A gate with several groups drives them through a clkbuf_16 beside it:
    # on its own, a retire entry's gate gave its 1.5 mm net 1.5 ns of slew
    # at ss.
    if {$count > 1} {
      lassign [flow::centre $gate] gx gy
      set gate_net [clock::add_buffer $cts(root_buffer) \
        [string map {\\ {} [ _ ] _ . _} [$gate getName]]_drive $gate_net $gx $gy]
    }
    set part 0
    foreach region [clock::regions $registers $count 1 20] {
      lassign $region rx ry members
      lassign [clock::clear_point $boxes $rx $ry] rx ry
      set name [string map {\\ {} [ _ ] _ . _} [$gate getName]]_$part
      set sub_net [clock::add_buffer $cts(root_buffer) $name $gate_net $rx $ry]
      clock::leaves $cts(leaf_buffer) clkbuf_leaf_%d_$name $sub_net $members $cts(leaf_size) $boxes
      lappend levelled [list $name/A [list [um $rx] [um $ry]] $name]
      incr part
    }
    puts "cts: [$gate getName], [llength $registers] registers in $part regions"
  }
  incr index
}
# Other loads, the port buffer of core_clk_out that is rebuilt below, hang on
# the nearest region's root meanwhile.
foreach iterm $others {
  lassign [flow::centre [$iterm getInst]] x y
  set best ""
  set best_distance inf
  foreach group $groups net $region_nets {
    lassign $group kind gx gy
    if {$kind eq "region" && abs($x - $gx) + abs($y - $gy) < $best_distance} {
      set best $net
      set best_distance [expr {abs($x - $gx) + abs($y - $gy)}]
    }
  }
  $iterm disconnect
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName] on [$best getName] until the forwarded clock is built"
}
puts "cts: $index trunks of $stages stages from [format {%.0f %.0f} $root_x $root_y] um, the longest $longest um"

# trees
# The builder makes the trees of the other clocks only.
foreach port $cts(other_clocks) {
  lappend tree_nets [[$block findBTerm $port] getNet]
}
global_connect
detailed_placement
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) -repair_clock_nets \
  -dont_use_dummy_load -apply_ndr none -no_insertion_delay \
  -clk_nets [join [lmap net $tree_nets {$net getName}] " "]
flow::constraints_after_tree $::env(SDC)
estimate_parasitics -placement
clock::adopt_far_sinks clkbuf_leaf_* $cts(sink_reach) $cts(sink_slew) $cts(leaf_buffer) far_sink_leaf
global_connect
detailed_placement
estimate_parasitics -placement

# partition pins level
# The chains reach the four partition pins 0.75 ns apart, since the stage
# delay follows the segment length, and every partition register inherits
# its pin's offset.
clock::level $partition_chains $cts(region_buffer) $cts(region_step) $cts(region_tolerance) \
  $cts(region_rounds) "partition pins"

# regions level
# The gated groups come 1.3 to 2 ns after the ungated regions, and levelled
# one by one the regions and the gates' groups of registers took 279 cells,
# which crowded the clock layers round the root and round the gates of
# u_regs and overflowed global routing. So the ungated regions first share
# clkbuf_16 cells ahead of all their chains until the latest of them is
# within a cell's delay of the gated groups. Then every chain earlier than
# the latest gets clock buffers ahead of its second stage, where they stand
# apart from the other chains' (at the root they overflowed the clock layers
# round the PLL), and last every region and group of gated registers earlier
# than the latest.

proc latest_mean {entries} {
  return [tcl::mathfunc::max {*}[lmap entry $entries {clock::mean_arrival [clock::sinks [lindex $entry 2]]}]]
}
for {set shared 0} {$shared < $cts(max_delay_buffers)} {incr shared} {
  set gap [expr {[latest_mean $gated_entries] - [latest_mean $region_entries]}]
  puts [format "cts regions: ungated %.3f ns behind the gated groups after %d shared cells" $gap $shared]
  if {$gap < $cts(region_step)} {
    break
  }
  set loads [lmap entry $region_entries {get_pins [string map {_1/A _0/A} [lindex $entry 0]]}]
  insert_buffer -buffer_cell $cts(delay_buffer) -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
    -location [list $root_x $root_y] -buffer_name region_shared_delay_$shared -net_name region_shared_delay_net_$shared
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
clock::level $chains $cts(region_buffer) $cts(region_step) $cts(region_tolerance) $cts(region_rounds) chains
clock::level [concat $region_entries $levelled] $cts(region_buffer) $cts(region_step) $cts(region_tolerance) \
  $cts(region_rounds) regions

# balance
# The partitions' registers sit the view's internal latency behind their
# clock pins. The register tree is delayed, or the partition branch if it is
# the earlier one, until the top's mean arrival meets the middle of the
# partitions' range. Buffers go in one at a time after the root buffer: put
# between the PLL and the root buffer, the timer lost the clock at them.
lassign [clock::partition_latency $::env(PARTITION_LIB)] internal_min internal_max
set internal [expr {($internal_min + $internal_max) / 2.0}]
set partition_loads [lmap iterm $partition_clock_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set count 0
while 1 {
  set register_mean [clock::register_mean]
  set partition_mean [expr {[clock::mean_arrival $partition_loads] + $internal}]
  set gap [expr {$partition_mean - $register_mean}]
  puts [format "cts balance: top registers %.3f ns, partitions' middle %.3f ns, gap %+.3f ns" \
    $register_mean $partition_mean $gap]
  if {abs($gap) <= $cts(balance_tolerance) || $count >= $cts(max_delay_buffers)} {
    break
  }
  if {$gap > 0} {
    set root core_clock_root
    set prefix register_clock_delay
  } else {
    set root partition_clock_root
    set prefix partition_clock_delay
  }
  set net [get_nets -of_objects [get_pins $root/X]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  insert_buffer -buffer_cell $cts(delay_buffer) -net $net -load_pins $loads \
    -location [list $root_x $root_y] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
  incr count
  estimate_parasitics -placement
}
if {abs($gap) > $cts(balance_tolerance)} {
  puts "cts: WARNING the partitions and the top's registers are still $gap ns apart after $count buffers"
}

# SRAM clock pins onto the register tree
# Each pin takes the leaf within reach whose arrival, with an allowance for
# the wire to the pin, comes nearest the registers' mean. The nearest leaf
# alone put an idle port 464 um from its buffer and 0.9 ns after the mean.
# A leaf behind a clock gate would stop the SRAM with its registers, so only
# leaves whose path to the root passes no gate are taken.
proc ungated_clock {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      return 1
    }
    if {[string match *dlclkp* [[$driver getMaster] getName]]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![scan::is_register $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [scan::clock_source $net] eq $scan(source,core) && [ungated_clock $net]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net [$iterm getInst]]
      }
    }
  }
}
# The region roots stand a leaf stage earlier than the leaves, which the
# pin's own buffer and wire make up: hung on leaves alone, the read ports of
# u_bank0 and u_bank1 came 0.45 ns after the registers' mean.
foreach net $region_roots {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net [$iterm getInst]]
    }
  }
}
set leaves [lmap leaf [lsort -unique $leaves] {
  lassign $leaf net driver
  list $net [clock::arrival [clock::inst_pin $driver X]] {*}[flow::centre $driver]
}]
if {[llength $leaves] == 0} {
  flow::fail "cts: no clocked register to take the SRAM clock pins"
}
set register_mean [clock::register_mean]
set ::sram_clock_count 0
foreach iterm $sram_clock_pins {
  lassign [lindex [iterm_shapes [$iterm getInst] [[$iterm getMTerm] getName]] 0] layer px0 py0 px1 py1
  set pin_x [dbu [expr {($px0 + $px1) / 2.0}]]
  set pin_y [dbu [expr {($py0 + $py1) / 2.0}]]
  set best ""
  set best_error inf
  foreach leaf $leaves {
    lassign $leaf net time lx ly
    set distance [um [expr {abs($lx - $pin_x) + abs($ly - $pin_y)}]]
    if {$distance > $cts(sram_reach)} {
      continue
    }
    set error [expr {abs($time + $distance * $cts(wire_delay) + $cts(sram_buffer_delay) - $register_mean)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow::fail "cts: no leaf of the register tree within $cts(sram_reach) um of [[$iterm getInst] getName]"
  }
  # A clock buffer at the pin drives it, since the wire from a distant leaf
  # alone gave the pin too much slew.
  incr ::sram_clock_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(sram_buffer)] sram_clock_buffer_$::sram_clock_count]
  set local [odb::dbNet_create $block sram_clock_net_$::sram_clock_count]
  $local setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $local
  $iterm connect $local
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s, %.0f um from its leaf buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] $best_distance]
}

# forwarded clock
# core_clk_out must leave in phase with the registers' mean clock, from which
# the port budgets count. Taken off the PLL's net it led the mean by over
# 4 ns. A clock buffer beside the register tree's chosen buffer drives the
# wire to a second one at the pin, and the tree buffer is the one whose
# arrival, with both buffers and the wire, comes nearest the mean.
set out_term [$block findBTerm $pins(north_clock)]
set out_net [$out_term getNet]
set out_driver ""
foreach iterm [$out_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set out_driver [$iterm getInst]
  }
}
puts "cts: $pins(north_clock) was on [$out_net getName], driven by [expr {$out_driver eq {} ? {no cell} : [$out_driver getName]}]"
$out_term disconnect
if {$out_driver ne "" && ![[$out_driver getMaster] isBlock] && [llength [$out_net getITerms]] == 1
    && [llength [$out_net getBTerms]] == 0} {
  odb::dbInst_destroy $out_driver
  odb::dbNet_destroy $out_net
}
set pin_box [[lindex [$out_term getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$pin_box yMin] - [dbu $cts(forward_inset)]}]
set best ""
set best_error inf
foreach inst [$block getInsts] {
  if {![string match *$cts(tree_suffix) [$inst getName]] || [$inst findITerm X] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || ![ungated_clock $net]} {
    continue
  }
  lassign [flow::centre $inst] x y
  set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  set time [expr {[clock::arrival [clock::inst_pin $inst X]] + $distance * $cts(wire_delay) + $cts(forward_buffers)}]
  if {abs($time - $register_mean) < $best_error} {
    set best $inst
    set best_error [expr {abs($time - $register_mean)}]
  }
}
if {$best eq ""} {
  flow::fail "cts: no buffer of the register tree to drive $pins(north_clock)"
}
lassign [flow::centre $best] x y
set wire_net [clock::add_buffer $cts(root_buffer) core_clk_out_driver [[$best findITerm X] getNet] $x [expr {$y + [dbu 10]}]]
set port_net [clock::add_buffer $cts(sram_buffer) core_clk_out_buffer $wire_net $pin_x $pin_y]
$out_term connect $port_net
puts [format "cts: %s from %s, expected %.3f ns from the registers' mean" $pins(north_clock) [$best getName] $best_error]
global_connect
detailed_placement

# The port budgets count from the tree's mean arrival, so the SDC is read
# again before any repair sees the ports.
flow::constraints_after_tree $::env(SDC)
estimate_parasitics -placement
foreach line [flow::slack_summary $design(corners)] {
  puts "cts before repair: $line"
}
clock::report_balance [flow::report_dir]/cts.balance.before_repair.txt

# repair against the built tree
# Scan enable is left free while timing is repaired, so that the shift
# paths from flop to flop and across the partitions' scan pins get hold
# repair too. The SDC then holds it again.
unset_case_analysis [get_ports $scan(enable)]
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100
detailed_placement
optimize_mirroring

# Repair and legalization moved registers away from their leaves.
flow::constraints_after_tree $::env(SDC)
estimate_parasitics -placement
clock::adopt_far_sinks {clkbuf_leaf_* far_sink_leaf_*} $cts(sink_reach) $cts(sink_slew) $cts(leaf_buffer) repair_sink_leaf
global_connect
detailed_placement
global_connect
flow::check_supplies [list $pdn(power) $pdn(ground) $pdn(analog)]
flow::check_legal
flow::constraints_after_tree $::env(SDC)

# reports, one corner a report
estimate_parasitics -placement
clock::report_balance [flow::report_dir]/cts.balance.txt
set dir [flow::report_dir]
file delete $dir/cts.skew.txt $dir/cts.latency.txt
foreach corner $design(corners) {
  set channel [open $dir/cts.latency.txt a]
  puts $channel [format "%s: mean arrival at the top's registers %.3f ns" $corner [mean_clock_arrival core_clk $corner]]
  close $channel
  report_clock_latency -scenes $corner -include_internal_latency -digits 3 >> $dir/cts.latency.txt
  report_clock_skew -setup -scenes $corner -digits 3 >> $dir/cts.skew.txt
  report_clock_skew -hold -scenes $corner -digits 3 >> $dir/cts.skew.txt
}
flow::report_timing cts $design(corners) 10
flow::save $::env(OUT_DIR)/5_cts.odb
