# head_raster flow settings, by stage

set design(top) head_raster
set design(corners) {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
set design(slow) ss_100C_1v60
set design(fast) ff_n40C_1v95
set design(clock_port) clk
set design(dont_use) {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# synthesis
# Logic maps for area (amap), and the adders of each unit apart for delay
# with the platform's script, whose mapping kept the prefix carries. One area
# mapping for all gave ripple carries and -7.8 ns after placement (run R20).
# The area script leaves buffering out, since placement removes the
# synthesis buffers anyway.
set synth(abc_script) [file normalize flow/abc_amap.script]
set synth(carry_script) $::env(FLOW_HOME)/scripts/abc_area.script
set synth(abc_delay_ps) 12900
set synth(abc_driver) sky130_fd_sc_hd__buf_2
set synth(abc_load_ff) 10
# Yosys's own Brent-Kung carry chains; Kogge-Stone costs area and no longer
# buys slack since the setup products are split over two stages.
set synth(extra_map) ""
set synth(clock_gate_cell) sky130_fd_sc_hd__sdlclkp_1
set synth(clock_gating) 1
set synth(clock_gate_min) 4
# Enable flops have only the slow sedfxbp as scan twin, so the enables
# become clock gates or muxes ahead of plain flops, which become sdfxtp.
set synth(dont_use) {sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*}

# floorplan
# The core is sized from the synthesized cell area; scan flops, taps and
# repair buffers come on top of that figure.
set floorplan(utilization) 0.50
set floorplan(utilization_tolerance) 0.03
set floorplan(core_margin) {5.52 5.44}
set floorplan(min_layer) met1
set floorplan(max_layer) met4
set floorplan(pin_layer_horizontal) met3
set floorplan(pin_layer_vertical) met2
set floorplan(clock_pin_window) 10.0
set floorplan(tap_distance) 14

set pins(north) {in_valid in_ready in_data* in_header}
set pins(south) {rst_n lb_* cell_* band_* low_row* idle cfg_* evt_*}
set pins(south_centre) clk
set pins(west) {scan_en test_mode scan_in* scan_out*}
set pins(east) {}

# scan
set scan(chains) 2
set scan(in) {scan_in[0] scan_in[1]}
set scan(out) {scan_out[0] scan_out[1]}
set scan(enable) scan_en
set scan(exempt) {}
set scan(band_height) 20.0

# power grid
set pdn(rail_width) 0.48
set pdn(rail_pitch) 5.44
set pdn(strap_layer) met4
set pdn(strap_width) 1.60
set pdn(strap_pitch) 27.14
set pdn(strap_offset) 13.57

# placement
# At 0.68 the placer left the north-east empty and packed traversal against
# the south pins, where global routing overflowed after the tree.
set place(density) 0.60
set place(pad_sites) 1
# buffer_ports otherwise picks a delay cell
set place(port_buffer) sky130_fd_sc_hd__buf_2
# a port buffer stands this far (um) inside the core edge beside its pin
set place(port_buffer_inset) 3.0
set place(routability_driven) 1
set place(timing_driven) 1
# The area-mapped setup logic leaves repair at zero slack, and routing costs
# it more than the placement estimate shows, so repair aims above zero.
set place(setup_margin) 0.5
set place(repair_tns) 100

# clock tree
set cts(buffers) {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(root_buffer) sky130_fd_sc_hd__clkbuf_16
# Clusters of 50 within 100 um took one level out of the quadrant trees.
set cts(cluster_size) 50
set cts(cluster_diameter) 100
# the clock gates, swapped in before the tree
set cts(clock_gate) sky130_fd_sc_hd__sdlclkp_4
# the pin buffer stands this far inside the south edge
set cts(pin_buffer_offset) 8.0
# first-level loads, gates and quadrant roots, on each pin buffer
set cts(pin_group) 8
set cts(hold_margin) 0.10
# cell chains for early registers, with their delay at ss (ns)
set cts(balance_cells) {
  {sky130_fd_sc_hd__clkbuf_8 0.25}
  {{sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_8} 0.50}
  {{sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_8} 0.75}
  {{sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkbuf_8} 1.20}
}
set cts(balance_tolerance) 0.15
set cts(balance_rounds) 3
set cts(setup_margin) 0.4

# routing
set route(adjustment) {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
set route(clock_min_layer) met3
set route(antenna_margin) 30
set route(slew_margin) 20
set route(cap_margin) 20
set route(antenna_rounds) 2
set route(setup_margin) 0.0
set route(hold_margin) 0.05
# detailed routing dominates the stage, and a fixed count keeps it repeatable
set route(threads) 8
