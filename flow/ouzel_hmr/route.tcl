# ouzel_hmr detailed route

set input_db 6_1_route_global.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# The partitions' abstracts block met1 to met4 over them, so the top crosses
# them on met5 only.
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) \
  -clock $route(clock_min_layer)-$floorplan(max_layer)
detailed_route -output_drc [flow::report_dir]/route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
check_antennas -report_file [flow::report_dir]/route_antenna.txt
flow::save $::env(OUT_DIR)/6_route.odb
