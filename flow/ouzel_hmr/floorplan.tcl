# ouzel_hmr floorplan

source [file join [file dirname [info script]] setup.tcl]

# sizes from the views
set partition_master [[ord::get_db] findMaster $design(partition)]
set side [um [$partition_master getWidth]]
if {abs([um [$partition_master getHeight]] - $side) > 0.01} {
  flow::fail "floorplan: $design(partition) is not square"
}
set sram_master [[ord::get_db] findMaster $design(sram)]
set sram_wide [um [$sram_master getHeight]]
set sram_tall [um [$sram_master getWidth]]
set pll_master [[ord::get_db] findMaster $design(pll)]
set pll_width [um [$pll_master getWidth]]
set pll_height [um [$pll_master getHeight]]

# The core's lower-left corner sits on the site grid at or below the margin,
# so that the south macros can stand on its edge.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite unithd] ne "NULL"} {
    set site [$lib findSite unithd]
  }
}
set margin $floorplan(core_margin)
set core_x0 [expr {floor($margin / [um [$site getWidth]]) * [um [$site getWidth]]}]
set core_y0 [expr {floor($margin / [um [$site getHeight]]) * [um [$site getHeight]]}]

proc sram_top_above {y} {
  global floorplan
  set pitch $floorplan(sram_row_pitch)
  set offset $floorplan(sram_row_offset)
  return [expr {ceil(($y - $offset) / $pitch - 1e-9) * $pitch + $offset}]
}

# rows from south to north
set bank_top [sram_top_above [expr {$core_y0 + $sram_tall}]]
set bank_y [expr {$bank_top - $sram_tall}]
set line_top [sram_top_above [expr {$bank_top + $floorplan(sram_channel) + $sram_tall}]]
set line_y [expr {$line_top - $sram_tall}]

# outline
# The die is as tall as its rows need, or as the partition row needs to be
# wide at the outline's ratio, whichever is more. Height beyond the rows goes
# to the gap between the line buffers and the partitions. A few rows stay
# above the partitions for the top's gates on the head stream outputs, which
# must sit right under their pins.
set row_width [expr {4 * $side + 3 * $floorplan(partition_channel)}]
set rows_height [expr {$line_top + $floorplan(partition_gap) + $side + $floorplan(north_rows) + $margin}]
set row_need [expr {$row_width + 2 * ($floorplan(partition_side_space) + $margin)}]
if {$row_need / $floorplan(aspect) > $rows_height} {
  set die_width [expr {ceil($row_need / 0.01) * 0.01}]
  set die_height [expr {round($die_width / $floorplan(aspect) / 0.01) * 0.01}]
  set binding "partition row"
} else {
  set die_height [expr {ceil($rows_height / 0.01) * 0.01}]
  set die_width [expr {round($die_height * $floorplan(aspect) / 0.01) * 0.01}]
  set binding "rows"
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site unithd
source $flow::platform/make_tracks.tcl

# scan flops
# Flops become scan flops before placement, so placed timing sees them. The
# RTL ties the scan outputs low, and each gets a buffer of its own whose
# input the placement stage connects to its chain.
scan::replace
flow::isolate_scan_outputs $scan(out) sky130_fd_sc_hd__buf_2

# The rows end on whole sites, so the east and north edges of the core come
# from the rows that were made.
set core [[ord::get_db_block] getCoreArea]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set partition_y [expr {$core_y1 - $floorplan(north_rows) - $side}]

# partitions, centred in a row under the north edge
set row_x [expr {($die_width - $row_width) / 2.0}]
for {set i 0} {$i < 4} {incr i} {
  set x($i) [expr {$row_x + $i * ($side + $floorplan(partition_channel))}]
  place_fixed [macro_of u_head$i] $x($i) $partition_y R0
  place_fixed [macro_of u_line$i] $x($i) $line_y $floorplan(orient,line)
}

# PLL in the south-west corner, its halo inside the core
set pll [lindex [insts_of_master $design(pll)] 0]
set pll_x [expr {$core_x0 + $floorplan(pll_inset)}]
set pll_y [expr {$core_y0 + $floorplan(pll_inset)}]
place_fixed $pll $pll_x $pll_y R0
set halo $floorplan(pll_halo)
set halo_box [list [expr {$pll_x - $halo}] [expr {$pll_y - $halo}] \
  [expr {$pll_x + $pll_width + $halo}] [expr {$pll_y + $pll_height + $halo}]]

# banks: a pair either side of the central region
set bank_x(0) [expr {[lindex $halo_box 2] + $floorplan(pll_column)}]
set bank_x(1) [expr {$bank_x(0) + $sram_wide + $floorplan(bank_read_column)}]
set bank_x(3) [expr {$core_x1 - $floorplan(output_region) - $floorplan(bank_column) - $sram_wide}]
set bank_x(2) [expr {$bank_x(3) - $floorplan(bank_read_column) - $sram_wide}]
set central [expr {$bank_x(2) - $bank_x(1) - $sram_wide}]
if {$central < 4 * $floorplan(bank_column)} {
  flow::fail "floorplan: central region of $central um is too narrow"
}
for {set i 0} {$i < 4} {incr i} {
  place_fixed [macro_of u_bank$i] $bank_x($i) $bank_y $floorplan(orient,bank$i)
}

# PLL keep-out
set block [ord::get_db_block]
lassign $halo_box hx0 hy0 hx1 hy1
odb::dbBlockage_create $block [dbu $hx0] [dbu $hy0] [dbu $hx1] [dbu $hy1]
cut_rows_in_box $halo_box

set pll_box [bbox_um $pll]
set gaps {}
foreach mterm [[$pll getMaster] getMTerms] {
  set exit_side ""
  if {[info exists floorplan(pll_feed,[$mterm getName])]} {
    set exit_side $floorplan(pll_feed,[$mterm getName])
  }
  foreach shape [iterm_shapes $pll [$mterm getName]] {
    lappend gaps [pin_gap $pll_box $halo $shape $floorplan(pin_gap_width) $exit_side]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set rects [list $halo_box]
  foreach gap $gaps {
    if {[lindex $gap 0] eq [$layer getName]} {
      set rects [rects_subtract $rects [lrange $gap 1 end]]
    }
  }
  foreach rect $rects {
    add_obstruction [$layer getName] $rect
  }
}

# channels between partitions hold no cells
# The rows above the partitions run on across the channels, so that their
# rails reach the core straps in the channels.
for {set i 0} {$i < 3} {incr i} {
  set channel_box [list [expr {$x($i) + $side}] $partition_y $x([expr {$i + 1}]) [expr {$partition_y + $side}]]
  odb::dbBlockage_create $block {*}[lmap v $channel_box {dbu $v}]
  cut_rows_in_box $channel_box
}

# mouths of the read columns
# The placer packs logic where a read column opens into the channel, and the
# column's vertical nets then overflow there at global route. A soft blockage
# keeps the mouth for the wires.
foreach {west east} {0 1 2 3} {
  set mouth [list [expr {$bank_x($west) + $sram_wide}] $bank_top $bank_x($east) \
    [expr {$bank_top + $floorplan(read_mouth_depth)}]]
  set blockage [odb::dbBlockage_create $block {*}[lmap v $mouth {dbu $v}]]
  $blockage setSoft
}

# pins
set ref_shape [lindex [iterm_shapes $pll ref_clk] 0]
set ref_x [expr {([lindex $ref_shape 1] + [lindex $ref_shape 3]) / 2.0}]
place_pin -pin_name ref_clk -layer $floorplan(pin_layer_vertical) \
  -location [list $ref_x 0.5] -pin_size {0.28 1.0} -force_to_die_boundary
for {set i 0} {$i < 4} {incr i} {
  set_io_pin_constraint -pin_names [get_ports head${i}_*] \
    -region top:[expr {$x($i) + 10}]-[expr {$x($i) + $side - 10}]
}
set_io_pin_constraint -pin_names [get_ports $pins(north_clock)] -region top:$margin-$row_x
set_io_pin_constraint -pin_names [get_ports $pins(east)] -region right:$margin-$bank_top
set_io_pin_constraint -pin_names [get_ports $pins(west)] \
  -region left:[expr {$hy1 + 50}]-$line_top
place_pins -hor_layers $floorplan(pin_layer_horizontal) -ver_layers $floorplan(pin_layer_vertical) \
  -min_distance 2

# taps
tapcell -distance $floorplan(tap_distance) -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# derivation
set lines {}
lappend lines [format "views: %s %.2f um square, %s %.2f x %.2f um turned, %s %.2f x %.2f um" \
  $design(partition) $side $design(sram) $sram_wide $sram_tall $design(pll) $pll_width $pll_height]
lappend lines [format "outline: rows need %.2f um of height, the partition row %.2f um of width; the %s binds" \
  $rows_height $row_need $binding]
lappend lines [format "outline: die %.2f x %.2f um (%.4f:1), core %.2f %.2f to %.2f %.2f" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_x0 $core_y0 $core_x1 $core_y1]
lappend lines "rows, south to north: item, height, top edge (um)"
set partition_gap [expr {$partition_y - $line_top}]
foreach {item height top} [list \
    "die edge to core" $core_y0 $core_y0 \
    "bank row, lifted to the SRAM grid" [expr {$bank_top - $core_y0}] $bank_top \
    "channel between the SRAM rows" [expr {$line_y - $bank_top}] $line_y \
    "line-buffer row" $sram_tall $line_top \
    "gap under the partitions" $partition_gap $partition_y \
    "partitions" $side [expr {$partition_y + $side}] \
    "rows above the partitions" $floorplan(north_rows) $core_y1 \
    "core to die edge" [expr {$die_height - $core_y1}] $die_height] {
  lappend lines [format "  %-36s %8.2f %8.2f" $item $height $top]
}
lappend lines "south row, west to east: item, width, from x (um)"
foreach {item width from} [list \
    "die edge to core" $core_x0 0 \
    "PLL halo, PLL, halo" [expr {$hx1 - $hx0}] $hx0 \
    "u_bank0 write column" [expr {$bank_x(0) - $hx1}] $hx1 \
    "u_bank0" $sram_wide $bank_x(0) \
    "read column of u_bank0 and u_bank1" $floorplan(bank_read_column) [expr {$bank_x(0) + $sram_wide}] \
    "u_bank1" $sram_wide $bank_x(1) \
    "central region" $central [expr {$bank_x(1) + $sram_wide}] \
    "u_bank2" $sram_wide $bank_x(2) \
    "read column of u_bank2 and u_bank3" $floorplan(bank_read_column) [expr {$bank_x(2) + $sram_wide}] \
    "u_bank3" $sram_wide $bank_x(3) \
    "u_bank3 write column" $floorplan(bank_column) [expr {$bank_x(3) + $sram_wide}] \
    "row output region" $floorplan(output_region) [expr {$core_x1 - $floorplan(output_region)}] \
    "core to die edge" [expr {$die_width - $core_x1}] $core_x1] {
  lappend lines [format "  %-36s %8.2f %8.2f" $item $width $from]
}
lappend lines [format "partition row %.2f um wide from x %.2f, line-buffer strips %.2f um" \
  $row_width $row_x [expr {$side - $sram_wide}]]
lappend lines "macro places: instance, master, orientation, x, y"
foreach inst [lsort -dictionary -index 0 [lmap inst [[ord::get_db_block] getInsts] {list [$inst getName] $inst}]] {
  set inst [lindex $inst 1]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regsub {[./]u_macro$} [string trimleft [$inst getName] \\] {} name
  lassign [bbox_um $inst] bx0 by0
  lappend lines [format {   "%s", "%s", "%s", "%.2f", "%.2f"} $name [[$inst getMaster] getName] [$inst getOrient] $bx0 $by0]
}
set channel [open [flow::report_dir]/floorplan.txt w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
  puts "floorplan: $line"
}
flow::save $::env(OUT_DIR)/2_floorplan.odb
