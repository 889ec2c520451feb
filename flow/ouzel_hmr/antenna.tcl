# ouzel_hmr antenna repair on the repaired database

# The ECO's second pass ends with its own antenna rounds, and R12 left one
# net over the ratio after them: net13508 from a buf_4 420 um east of
# u_head2 to its lb_rdata[5] pin, on met5, 16,210 against 12,868 with the
# gate area that the run-time copy of the partition's abstract gives the pin
# (0.06 um2). Three more rounds of diodes (11 to 22 an iteration, beside the
# pin) left it over the ratio each time. So a macro input on a net still over the
# ratio gets a buffer of its own at the pin: the long wire then ends on the
# buffer's larger gate, and the wire from the buffer to the pin is short.
# Only the nets of new or moved cells are routed again; diode rounds follow
# for anything left.
set input_db 6_2_eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/eco.tcl
source $flow_dir/antenna_lib.tcl
set out $::env(OUT_DIR)
set block [ord::get_db_block]
set_thread_count $route(eco_threads)
set buffer_cell sky130_fd_sc_hd__buf_4

set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer) \
  -clock $route(clock_min_layer)-$floorplan(max_layer)
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set names [top::antenna_nets [flow::report_dir]/antenna_0.txt]
puts "antenna: [llength $names] nets over the ratio before repair: [join $names {, }]"

# buffers at macro inputs, then diode rounds for anything left
set buffered [top::buffer_macro_inputs $names $buffer_cell antenna_buffer antenna]
set violations [top::antenna_rounds antenna]
global_connect
flow::check_supplies [list $pdn(power) $pdn(ground) $pdn(analog)]
flow::check_legal
puts "antenna: $violations nets over the ratio"
flow::save $out/6_3_antenna.odb
