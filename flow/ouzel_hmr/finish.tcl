# ouzel_hmr fill, GDS and extraction

# FINISH_INPUT_DB names another database, for a trial beside the chain.
set input_db [expr {[info exists ::env(FINISH_INPUT_DB)] ? $::env(FINISH_INPUT_DB) : "6_8_skew.odb"}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set out $::env(OUT_DIR)

# GDS of the macros
# The partition's layout is required. PARTITION_GDS=none streams the top
# without it, for trials before the partition is finished. The PLL has no
# layout of its own in ip/ouzel_pll, so its cell stays empty.
set sram_gds $flow::kit/libs.ref/sky130_sram_macros/gds/$design(sram).gds
if {![file readable $sram_gds]} {
  flow::fail "finish: no SRAM layout at $sram_gds"
}
set gds_files [list $flow::platform/gds/sky130_fd_sc_hd.gds $sram_gds]
set empty_cells {}
if {$::env(PARTITION_GDS) eq "none"} {
  puts "finish: WARNING final.gds is streamed without the $design(partition) layout"
  lappend empty_cells $design(partition)
} elseif {![file readable $::env(PARTITION_GDS)]} {
  flow::fail "finish: the partition's layout $::env(PARTITION_GDS) is missing"
} else {
  lappend gds_files $::env(PARTITION_GDS)
}
if {[file readable $::env(PLL_GDS)]} {
  lappend gds_files $::env(PLL_GDS)
} else {
  puts "finish: WARNING no layout for $design(pll) at $::env(PLL_GDS), its cell stays empty"
  lappend empty_cells $design(pll)
}

# fill
filler_placement $finish(fill)
global_connect
flow::check_supplies [list $pdn(power) $pdn(ground) $pdn(analog)]
flow::check_legal

# The database and DEF are written before extraction, which drops the
# router's patches.
flow::save $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# GDS
# KLayout finds the LEFs of a .lyt relative to the DEF, so a run-time copy
# names them from the DEF's folder.
set lefs [list $flow::platform/lef/sky130_fd_sc_hd.tlef $flow::platform/lef/sky130_fd_sc_hd_merged.lef \
  $::env(SRAM_LEF) $::env(PLL_LEF) $::env(PARTITION_LEF)]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $flow::platform/sky130hd.lyt --output $out/klayout.lyt \
  --lef-files {*}[lmap lef $lefs {file normalize $lef}] \
  --reference-dir $out >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) [expr {[llength $empty_cells] > 0 ? "^([join $empty_cells |])\$" : ""}]
exec klayout -zz -rd design_name=$design(top) -rd in_def=$out/final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= \
  -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
set channel [open [flow::report_dir]/finish.gds.txt w]
puts $channel "final.gds merged from: [join $gds_files {, }]"
puts $channel "cells left empty: [expr {[llength $empty_cells] ? [join $empty_cells {, }] : {none}}]"
close $channel

# extraction per corner
define_process_corner -ext_model_index 0 X
foreach corner $design(corners) {
  extract_parasitics -ext_model_file [flow::rc_rules_file $corner]
  write_spef $out/final.$corner.spef
}
foreach corner $design(corners) {
  read_spef -corner $corner $out/final.$corner.spef
}
flow::report_timing final $design(corners) 10
