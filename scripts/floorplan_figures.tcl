# Die, utilization and channel figures of both levels

proc fail {message} {
  puts "FIGURES FAILED: $message"
  exit 1
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc load {path} {
  if {![file readable $path]} {
    fail "database $path is missing"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "$path could not be read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
  }
  return [$chip getBlock]
}

proc size {box} {
  return [format "%.2f x %.2f" [um [expr {[$box xMax] - [$box xMin]}]] [um [expr {[$box yMax] - [$box yMin]}]]]
}

proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc physical_only {master} {
  return [regexp {__(tap|decap|fill|tapvpwrvgnd)} [$master getName]]
}

# Standard cell area in um2: every cell, and the cells other than taps,
# decaps and fill.
proc cell_area {block} {
  set all 0.0
  set logic 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set all [expr {$all + $area}]
    if {![physical_only $master]} {
      set logic [expr {$logic + $area}]
    }
  }
  return [list $all $logic]
}

# stage of a database, by its file name
proc stage_of {path} {
  return [expr {[string match final* [file tail $path]] ? "final" : "placement"}]
}

if {![info exists ::env(PARTITION_ODB)] || ![info exists ::env(TOP_ODB)]} {
  fail "PARTITION_ODB and TOP_ODB must be set"
}
set partition [load $::env(PARTITION_ODB)]
set top [load $::env(TOP_ODB)]
set ::dbu [[[$partition getDataBase] getTech] getDbUnitsPerMicron]
set top_dbu [[[$top getDataBase] getTech] getDbUnitsPerMicron]
if {$top_dbu != $::dbu} {
  fail "the levels use $::dbu and $top_dbu database units per micron"
}

# die and core
puts [format "%-12s %-20s %10s %-20s %10s" level "die, um" "die, mm2" "core, um" "core, mm2"]
foreach block [list $partition $top] {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts [format "%-12s %-20s %10.3f %-20s %10.3f" [$block getName] [size $die] [expr {[area $die] / 1e6}] \
    [size $core] [expr {[area $core] / 1e6}]]
}
puts ""

# utilization
# The floorplan stage stores the synthesized cell area on the block.
set core_area [area [$partition getCoreArea]]
set property [odb::dbDoubleProperty_find $partition synthesized_cell_area]
if {$property eq "NULL" || $property eq ""} {
  fail "[$partition getName] has no synthesized_cell_area"
}
set synthesized [$property getValue]
lassign [cell_area $partition] placed logic
set partition_stage [stage_of $::env(PARTITION_ODB)]
puts [format "%-40s %12s %12s %8s" "[$partition getName] utilization" "cells, um2" "core, um2" "ratio"]
puts [format "%-40s %12.0f %12.0f %8.3f" "at floorplan, synthesized cells" $synthesized $core_area [expr {$synthesized / $core_area}]]
puts [format "%-40s %12.0f %12.0f %8.3f" "at $partition_stage, all cells" $placed $core_area [expr {$placed / $core_area}]]
puts [format "%-40s %12.0f %12.0f %8.3f" "at $partition_stage, without taps and fill" $logic $core_area [expr {$logic / $core_area}]]
set partition_logic [expr {$logic / $core_area}]
set partition_placed [expr {$placed / $core_area}]

set macro_area 0.0
set macros {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
  }
}
set free [expr {[area [$top getCoreArea]] - $macro_area}]
lassign [cell_area $top] placed logic
set top_stage [stage_of $::env(TOP_ODB)]
puts [format "%-40s %12s %12s %8s" "[$top getName] utilization, core less macros" "cells, um2" "core, um2" "ratio"]
puts [format "%-40s %12.0f %12.0f %8.3f" "at $top_stage, all cells" $placed $free [expr {$placed / $free}]]
puts [format "%-40s %12.0f %12.0f %8.3f" "at $top_stage, without taps and fill" $logic $free [expr {$logic / $free}]]
puts ""

# Every partition instance is the one database, so each gets its figures.
set partition_instances {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  if {[[$inst getMaster] getName] eq [$partition getName]} {
    lappend partition_instances $inst
  }
}
if {[llength $partition_instances] == 0} {
  fail "[$top getName] holds no instance of [$partition getName]"
}
puts [format "%-12s %-20s %10s %22s" partition "lower left, um" "all cells" "without taps and fill"]
foreach inst $partition_instances {
  set box [$inst getBBox]
  puts [format "%-12s %-20s %10.3f %22.3f" [$inst getName] [format "%.2f, %.2f" [um [$box xMin]] [um [$box yMin]]] \
    $partition_placed $partition_logic]
}
puts ""

# macros of the top
puts [format "%-18s %-34s %-6s %-20s %s" instance master orient "lower left, um" "size, um"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  puts [format "%-18s %-34s %-6s %-20s %s" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [format "%.2f, %.2f" [um [$box xMin]] [um [$box yMin]]] [size $box]]
}
set footprint {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq [$partition getName]} {
    set footprint [size [$inst getBBox]]
  }
}
if {$footprint ne ""} {
  puts "[$partition getName] footprint at the top $footprint um, its own die [size [$partition getDieArea]] um"
}
puts ""

# Channels: macros with equal bottom edges form a row, and the gap between
# neighbours in a row is a vertical channel. Rows that overlap in x are
# stacked, and the gap between them is a horizontal channel.
set rows [dict create]
foreach inst $macros {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
puts [format "%-12s %-22s %-22s %10s" channel from to "width, um"]
set row_boxes {}
foreach y [lsort -integer [dict keys $rows]] {
  set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $y]]
  for {set i 1} {$i < [llength $members]} {incr i} {
    set left [lindex $members [expr {$i - 1}]]
    set right [lindex $members $i]
    set width [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    puts [format "%-12s %-22s %-22s %10.2f" "in row" [$left getName] [$right getName] $width]
  }
  set x_min [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] xMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]]
  set y_max [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]]
  lappend row_boxes [list $x_min $y $x_max $y_max [[lindex $members 0] getName]]
}
foreach lower $row_boxes {
  lassign $lower x_min y_min x_max y_max name
  set nearest {}
  foreach upper $row_boxes {
    lassign $upper up_x_min up_y_min up_x_max up_y_max up_name
    if {$up_y_min < $y_max || $up_x_min >= $x_max || $up_x_max <= $x_min} {
      continue
    }
    if {$nearest eq "" || $up_y_min < [lindex $nearest 0]} {
      set nearest [list $up_y_min $up_name]
    }
  }
  if {$nearest ne ""} {
    puts [format "%-12s %-22s %-22s %10.2f" "between rows" "$name row" "[lindex $nearest 1] row" \
      [um [expr {[lindex $nearest 0] - $y_max}]]]
  }
}
puts "FIGURES DONE"
