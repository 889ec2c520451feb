# ouzel_hmr abstract and timing view, one corner per session

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../lib/setup.tcl
source $flow_dir/../head_raster/bus_views.tcl
flow::settings $flow_dir/settings.tcl
set out $::env(OUT_DIR)
set corner $::env(CORNER)

read_db $out/final.odb
flow::read_libraries [list $corner]
read_liberty $::env(SRAM_LIB)
foreach name {PLL_LIB PARTITION_LIB} {
  set view [string map [list $design(slow) $corner] $::env($name)]
  if {![file readable $view]} {
    flow::fail "views: no $corner view for $name at $view"
  }
  read_liberty $view
}
flow::set_rc [list $corner]

# The view's arcs must not include the SDC's input driving cell.
file mkdir $out/views
set sdc_copy $out/views/ouzel_hmr_$corner.sdc
set input [open $::env(SDC) r]
set output [open $sdc_copy w]
foreach line [split [read $input] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $output $line
  }
}
close $input
close $output
# The SDC derates the SRAM's typical view by the corner's role.
set ::env(SIGNOFF_ROLE) [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
set ::clock_tree_built 1
suppress_message STA 469
flow::read_constraints $sdc_copy
set_propagated_clock [all_clocks]

# Extraction here gives the typical corner too, which the finish stage leaves out.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [flow::rc_rules_file $corner]

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ouzel_hmr_$corner $out/ouzel_hmr_$corner.lib
flow::bus_liberty $out/ouzel_hmr_$corner.lib
if {$corner eq $design(slow)} {
  write_abstract_lef -bloat_occupied_layers $out/ouzel_hmr.lef
  flow::plain_bus_lef $out/ouzel_hmr.lef
}
