# head_raster placement

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/pdn.tcl
source flow/lib/place.tcl
source flow/lib/report.tcl
flow::settings $::env(SETTINGS)
set out $::env(OUT_DIR)

flow::load $out/2_pdn.odb $::env(SDC)

# preparation
set_placement_padding -global -left $place(pad_sites) -right $place(pad_sites)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The scan output buffers have no input until their chains are stitched.
set_dont_touch [get_cells scan_out_buffer_*]
remove_buffers
unset_dont_touch [get_cells scan_out_buffer_*]
buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)

# Pins are placed again once the cells have positions, then the full
# placement runs with the pins fixed.
global_placement -skip_io -density $place(density)
flow::place_pins_by_edge

set options {}
if {$place(timing_driven)} {
  lappend options -timing_driven
}
if {$place(routability_driven)} {
  lappend options -routability_driven
}
global_placement -density $place(density) {*}$options

# port buffers at their pins
# The placer pulled port buffers toward the logic: in_ready's buffer stood
# 690 um from its pin, and the partition's timing view then lumps that wire
# on the pin as 0.115 pF, which gave in_ready 0.94 ns of slew at ss in the
# top (run R13). Each port buffer goes to the core just inside its pin, and
# repair then buffers the wire between it and the logic.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu $place(port_buffer_inset)]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] getName] ne $place(port_buffer) || [$inst isFixed]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  incr moved
}
puts "placement: $moved port buffers moved beside their pins"

# scan chains
flow::stitch_scan $scan(in) $scan(out) $scan(enable) $scan(band_height) $place(port_buffer)
flow::connect_supplies VPWR VGND

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin) -repair_tns $place(repair_tns)
detailed_placement
optimize_mirroring
flow::connect_supplies VPWR VGND
flow::check_supplies {VPWR VGND}
flow::save $out/3_place_unchecked.odb
flow::check_legal
flow::check_constrained

# reports
estimate_parasitics -placement
flow::report_timing place [list $design(slow) $design(fast)] 10
flow::save $out/3_place.odb
