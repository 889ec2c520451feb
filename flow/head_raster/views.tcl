# head_raster abstract and timing view, one corner per session

source flow/lib/setup.tcl
source flow/head_raster/bus_views.tcl
flow::settings $::env(SETTINGS)
set out $::env(OUT_DIR)
set corner $::env(CORNER)
set source $::env(SOURCE)

read_db $source
flow::read_libraries [list $corner]
flow::set_rc [list $corner]

# The view's arcs must not include the SDC's input driving cell, so a
# run-time copy of the constraints leaves it out.
file mkdir $out/views
set sdc_copy $out/views/head_raster_$corner.sdc
set input [open $::env(SDC) r]
set output [open $sdc_copy w]
foreach line [split [read $input] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $output $line
  }
}
close $input
close $output

if {[string match *3_place* $source]} {
  flow::read_constraints $sdc_copy
} else {
  set ::clock_tree_built 1
  flow::read_constraints $sdc_copy
  set_propagated_clock [all_clocks]
}
if {[string match *final* $source]} {
  set spef [file rootname $source].$corner.spef
  if {![file readable $spef]} {
    flow::fail "views: no parasitics $spef"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# write_timing_model folds the source latency into the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name head_raster_$corner $out/head_raster_$corner.lib

flow::bus_liberty $out/head_raster_$corner.lib
if {$corner eq $design(slow)} {
  write_abstract_lef -bloat_occupied_layers $out/head_raster.lef
  flow::plain_bus_lef $out/head_raster.lef
}
