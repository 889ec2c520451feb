# ouzel_hmr power grid

set input_db 2_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set power $pdn(power)
set ground $pdn(ground)
set analog $pdn(analog)

# supply nets
set analog_net [odb::dbNet_create $block $analog]
$analog_net setSpecial
$analog_net setSigType POWER
add_global_connection -net $power -pin_pattern {^(VPWR|VPB|vccd1|VDD)$} -power
add_global_connection -net $ground -pin_pattern {^(VGND|VNB|vssd1|VSS)$} -ground
add_global_connection -net $analog -inst_pattern {u_pll} -pin_pattern "^${analog}\$" -power
global_connect

# Lay met5 over each SRAM ring line on met4 and run it past the macro into the
# columns beside it, where it meets the core's met4 straps. Turned, the ring
# lines run east to west like the met5 straps, so the regular pitch would hit
# them only by chance.
set reach [expr {$pdn(met4_pitch) + $pdn(met4_width)}]
foreach net_name [list $power $ground] pin_name {vccd1 vssd1} {
  set net [$block findNet $net_name]
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach inst [insts_of_master $design(sram)] {
    lassign [bbox_um $inst] x0 y0 x1 y1
    foreach shape [iterm_shapes $inst $pin_name] {
      lassign $shape layer sx0 sy0 sx1 sy1
      if {$layer ne "met4" || $sx1 - $sx0 < $sy1 - $sy0} {
        continue
      }
      set centre [expr {($sy0 + $sy1) / 2.0}]
      add_strap $swire met5 [list [expr {$x0 - $reach}] [expr {$centre - $pdn(met5_width) / 2.0}] \
        [expr {$x1 + $reach}] [expr {$centre + $pdn(met5_width) / 2.0}]]
    }
  }
}

# PLL ground
# Each ground pin of the PLL continues through its gap in the halo on its own
# layer. Northwards it runs far enough to cross a ground strap on met5, where
# the grid puts the via, so it is drawn before the grid. Eastwards it ends on
# the first met4 strap past the halo, which the grid makes a ground strap, and
# it is drawn after the grid, which would otherwise cut that strap around it.
set pll [lindex [insts_of_master $design(pll)] 0]
lassign [bbox_um $pll] px0 py0 px1 py1
set core_x0 [um [[$block getCoreArea] xMin]]
set first_ground [expr {$px1 + $floorplan(pll_halo) + $pdn(met4_width)}]
set met4_offset [expr {fmod($first_ground - $core_x0, $pdn(met4_pitch))}]
set ground_wire [odb::dbSWire_create [$block findNet $ground] ROUTED]
set ground_feeds {}
set east_feeds {}
foreach shape [iterm_shapes $pll $ground] {
  lassign $shape layer gx0 gy0 gx1 gy1
  if {$py1 - $gy1 < 0.01 && $floorplan(pll_feed,$ground) eq "N"} {
    set feed [list $gx0 $gy0 $gx1 [expr {$py1 + $floorplan(pll_halo) + $pdn(ground_feed_reach)}]]
    add_strap $ground_wire $layer $feed
  } elseif {$px1 - $gx1 < 0.01} {
    set feed [list $gx0 $gy0 [expr {$first_ground + $pdn(met4_width) / 2.0}] $gy1]
    lappend east_feeds $layer $feed
  } else {
    flow::fail "pdn: $ground pin of $design(pll) at $shape leaves neither north nor east"
  }
  lappend ground_feeds $layer $feed
}

# core grid
set_voltage_domain -name CORE -power $power -ground $ground
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $pdn(met4_width) -pitch $pdn(met4_pitch) \
  -offset $met4_offset -starts_with GROUND
add_pdn_stripe -grid core -layer met5 -width $pdn(met5_width) -pitch $pdn(met5_pitch) \
  -offset [expr {$pdn(met5_pitch) / 2.0}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs and partitions take vias from met5 to their met4 pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $design(sram) \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $design(partition) \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partition -layers {met4 met5}
define_pdn_grid -name ring_straps -existing
add_pdn_connect -grid ring_straps -layers {met4 met5}

pdngen

foreach {layer feed} $east_feeds {
  add_strap $ground_wire $layer $feed
}

# straps along the partitions' edges
# pdngen leaves a core strap standing that overlaps a partition's edge by
# part of its width. Its length over the partition is cut out,
# with the vias on it, since the partitions keep met4 to themselves. Shapes
# wholly inside a partition are the vias onto its own supply pins.
set partition_boxes [lmap inst [insts_of_master $design(partition)] {bbox_um $inst}]
set trimmed 0
foreach net_name [list $power $ground] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      set via [$box isVia]
      if {$via} {
        set definition [$box getTechVia]
        if {$definition eq "NULL"} {
          set definition [$box getBlockVia]
        }
        set layers [list [[$definition getBottomLayer] getName] [[$definition getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {"met4" ni $layers} {
        continue
      }
      set pieces [list $rect]
      foreach partition_box $partition_boxes {
        if {[rects_overlap $rect $partition_box] && [llength [rect_subtract $rect $partition_box]] > 0} {
          set pieces [rects_subtract $pieces $partition_box]
        }
      }
      if {[llength $pieces] == 1 && [lindex $pieces 0] eq $rect} {
        continue
      }
      odb::dbSBox_destroy $box
      incr trimmed
      # A strap that overlaps an edge by nearly its width leaves a sliver
      # under met4's width rule (0.23 um at u_head3's east edge), so a piece
      # narrower than half a strap is left out.
      if {!$via} {
        foreach piece $pieces {
          lassign $piece x0 y0 x1 y1
          if {min($x1 - $x0, $y1 - $y0) >= $pdn(met4_width) / 2.0} {
            add_strap $swire met4 $piece
          }
        }
      }
    }
  }
}
puts "pdn: $trimmed met4 shapes trimmed at the partitions' edges"

# PLL analog supply
# VDDA comes up from a south pin under each of the PLL's VDDA lines, on a
# strap of the line's own width, and meets no other net.
set analog_term [odb::dbBTerm_create $analog_net $analog]
$analog_term setSigType POWER
$analog_term setIoType INOUT
set analog_wire [odb::dbSWire_create $analog_net ROUTED]
set analog_lines {}
foreach shape [iterm_shapes $pll $analog] {
  lassign $shape layer ax0 ay0 ax1 ay1
  if {$ay0 - $py0 < 0.01} {
    add_strap $analog_wire $layer [list $ax0 0 $ax1 [expr {$ay0 + ($ax1 - $ax0)}]]
    lappend analog_lines $shape
  }
}
if {[llength $analog_lines] == 0} {
  flow::fail "pdn: no $analog pin of $design(pll) reaches its south edge"
}

# Two pins, under two lines or split across one
if {[llength $analog_lines] == 1} {
  lassign [lindex $analog_lines 0] layer ax0 ay0 ax1 ay1
  set middle [expr {($ax0 + $ax1) / 2.0}]
  set pin_boxes [list [list $layer $ax0 [expr {$middle - 0.5}]] [list $layer [expr {$middle + 0.5}] $ax1]]
} else {
  set pin_boxes {}
  foreach line [lrange $analog_lines 0 1] {
    lappend pin_boxes [list [lindex $line 0] [lindex $line 1] [lindex $line 3]]
  }
}
foreach box $pin_boxes {
  lassign $box layer x0 x1
  set pin [odb::dbBPin_create $analog_term]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [dbu $x0] 0 [dbu $x1] [dbu 2.0]
  $pin setPlacementStatus FIRM
}

# The feeds must not touch the other nets' straps.
foreach {layer feed} $ground_feeds {
  foreach other [net_shapes $power $layer] {
    if {[rects_overlap $feed $other]} {
      flow::fail "pdn: the $ground feed of $design(pll) at $feed touches $power at $other"
    }
  }
}
foreach other_net [list $power $ground] {
  foreach feed [net_shapes $analog met4] {
    foreach other [net_shapes $other_net met4] {
      if {[rects_overlap $feed $other]} {
        flow::fail "pdn: $analog at $feed touches $other_net at $other"
      }
    }
  }
}

foreach net_name [list $power $ground $analog] {
  check_power_grid -net $net_name
}
flow::save $::env(OUT_DIR)/3_pdn.odb
