# ouzel_hmr placement

set input_db 3_pdn.odb
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) \
  -clock $route(clock_min_layer)-$floorplan(max_layer)

# read columns
# The placer filled the read column between two banks with merge logic,
# write registers of the far bank and repair buffers (600 cells between
# u_bank2 and u_bank3), whose nets then crossed the SRAMs on met5, the only
# layer over them, and overflowed at global route. A soft blockage keeps the
# placer's cells out of each column, and after global placement the read
# registers are moved in, each beside its data pin, for legalization to
# settle. A fence (dbRegion) made the placer diverge (GPL-0305), and a hard
# blockage left repair buffers over the banks with no legal site in reach
# (DPL-0036).
set block [ord::get_db_block]
set column_readers {}
foreach pair $place(read_columns) {
  lassign [lmap name $pair {macro_of $name}] west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set box [list [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
    [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
  set count 0
  foreach bank [list $west $east] side {west east} {
    foreach iterm [$bank getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![string match $place(read_pins) $pin_name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [lindex [iterm_shapes $bank $pin_name] 0] layer px0 py0 px1 py1
      set pin_y [dbu [expr {($py0 + $py1) / 2.0}]]
      set x [expr {$side eq "west" ? [lindex $box 0] + [dbu $place(read_inset)] \
        : [lindex $box 2] - [dbu $place(read_inset)]}]
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [scan::is_register [$load getInst]]} {
          lappend column_readers [list [$load getInst] $x $pin_y]
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    flow::fail "placement: no read register for the column of $pair"
  }
  [odb::dbBlockage_create $block {*}$box] setSoft
  puts [format "placement: read column %.2f to %.2f um for %d read registers" \
    [um [lindex $box 0]] [um [lindex $box 2]] $count]
}

# global placement
set_placement_padding -global -left $place(pad_sites) -right $place(pad_sites)
set options {}
if {$place(routability_driven)} {
  lappend options -routability_driven
}
global_placement -timing_driven {*}$options -density $place(density) \
  -pad_left $place(pad_sites) -pad_right $place(pad_sites)

flow::save $::env(OUT_DIR)/4_place_global.odb

foreach reader $column_readers {
  lassign $reader inst x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

# scan chains, stitched by location
scan::stitch

# electrical repair
# Every port gets a buffer, the head streams too: theirs stand in the rows
# between the die's north edge and the partitions.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)

# partition outputs
# A partition's output pin drives its top net from a cell inside the
# partition, which the top's repair cannot size or buffer: the four in_ready
# nets kept 0.94 ns of slew at ss against 0.75 through every repair of R13.
# Each partition output whose net spans more than place(partition_out_span)
# gets a buffer just outside its pin, and repair then treats the rest of the
# net as any other.
set partition_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $design(partition)} {
    continue
  }
  lassign [bbox_um $inst] ix0 iy0 ix1 iy1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set xs [list [$box xMin] [$box xMax]]
    set ys [list [$box yMin] [$box yMax]]
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lassign [flow::centre [$load getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set bbox [$bterm getBBox]
      lappend xs [$bbox xMin]
      lappend ys [$bbox yMin]
    }
    set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span <= $place(partition_out_span)} {
      continue
    }
    # just outside the edge that the pin stands on
    set px [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set py [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set gap $place(partition_out_gap)
    set edges [list [expr {$px - $ix0}] [list [expr {$ix0 - $gap}] $py] \
      [expr {$ix1 - $px}] [list [expr {$ix1 + $gap}] $py] \
      [expr {$py - $iy0}] [list $px [expr {$iy0 - $gap}]] \
      [expr {$iy1 - $py}] [list $px [expr {$iy1 + $gap}]]]
    set location [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    insert_buffer -buffer_cell $place(partition_out_buffer) -net [sta::find_net [$net getName]] \
      -location $location -buffer_name partition_out_buffer_$partition_buffers
    incr partition_buffers
  }
}
puts "placement: $partition_buffers partition outputs buffered at their pins"

# Repair leaves nets that case analysis holds constant, so the test controls,
# which fan out to every clock gate and partition, are freed for it.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin) \
  -max_wire_length $place(max_wire)
set_case_analysis 0 $test_ports
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# setup repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin) -repair_tns $place(repair_tns)

# legal placement
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
global_connect
flow::check_supplies [list $pdn(power) $pdn(ground) $pdn(analog)]
flow::save $::env(OUT_DIR)/4_place_unchecked.odb
flow::check_legal

# macros fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach inst $macros {
  lassign [bbox_um $inst] x0 y0 x1 y1
  if {![$inst isFixed]} {
    flow::fail "placement: macro [$inst getName] is not fixed"
  }
  if {$x0 < [lindex $core_box 0] - 0.001 || $y0 < [lindex $core_box 1] - 0.001 \
      || $x1 > [lindex $core_box 2] + 0.001 || $y1 > [lindex $core_box 3] + 0.001} {
    flow::fail "placement: macro [$inst getName] at [bbox_um $inst] leaves the core"
  }
  foreach other $macros {
    if {$other ne $inst && [rects_overlap [bbox_um $inst] [bbox_um $other]]} {
      flow::fail "placement: macros [$inst getName] and [$other getName] overlap"
    }
  }
}
puts "placement: [llength $macros] macros fixed in the core, none overlapping"

# constraints
# core_clk_out carries the forwarded core clock, which the constraints define
# on the port itself, so it is a clock source and not a data endpoint. Pins
# tied to a constant (SRAM masks and unused ports, scan outputs before the
# chains are stitched) have no path to time either.
set file [flow::report_dir]/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $file
set channel [open $file r]
set faults {}
set tied 0
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name in [list {} $pins(north_clock)] || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $name]} {
    continue
  }
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set driver ""

  # back through port buffers to the driver
  while {$net ne "NULL"} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}}]
    set driver [lsearch -all -inline -not $drivers {}]
    if {[llength $driver] != 1 || ![string match sky130_fd_sc_hd__buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $driver] == 1 && [string match sky130_fd_sc_hd__conb_* [[$driver getMaster] getName]]} {
    incr tied
    continue
  }
  lappend faults $line
}
close $channel
if {[llength $faults] > 0} {
  flow::fail "timing setup, see $file\n[join [lrange $faults 0 20] \n]"
}
puts "timing setup: every endpoint constrained but $pins(north_clock) and $tied tied pins, every register clocked"

estimate_parasitics -placement
flow::report_timing place $design(corners) 10
flow::save $::env(OUT_DIR)/4_place.odb
