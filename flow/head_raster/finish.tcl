# head_raster fill, GDS and extraction

source flow/lib/setup.tcl
source flow/lib/pdn.tcl
source flow/lib/report.tcl
flow::settings $::env(SETTINGS)
set out $::env(OUT_DIR)
set corners [list $design(slow) $design(fast)]

set ::clock_tree_built 1
flow::load $out/5_2_eco.odb $::env(SDC)
set_propagated_clock [all_clocks]

# fill
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
flow::connect_supplies VPWR VGND
flow::check_supplies {VPWR VGND}
flow::check_legal

# The database and DEF are written before extraction, which drops the
# router's patches.
flow::save $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# GDS
# KLayout finds the LEFs of a .lyt relative to the DEF, and a DEF read with
# the platform's own .lyt from another folder loses its vias with only a
# warning, so a run-time copy names them from the DEF's folder.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $flow::platform/sky130hd.lyt --output $out/klayout.lyt \
  --lef-files $flow::platform/lef/sky130_fd_sc_hd.tlef $flow::platform/lef/sky130_fd_sc_hd_merged.lef \
  --reference-dir $out >@ stdout 2>@ stderr
exec klayout -zz -rd design_name=$design(top) -rd in_def=$out/final.def \
  -rd in_files=$flow::platform/gds/sky130_fd_sc_hd.gds -rd seal_file= \
  -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# extraction per corner
# The typical corner is extracted too, since the timing views of every
# corner are written from these files.
define_process_corner -ext_model_index 0 X
foreach corner $design(corners) {
  extract_parasitics -ext_model_file [flow::rc_rules_file $corner]
  write_spef $out/final.$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out/final.$corner.spef
}
flow::report_timing final $corners 10
