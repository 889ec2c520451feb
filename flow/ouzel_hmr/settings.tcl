# ouzel_hmr flow settings, by stage

set design(top) ouzel_hmr
set design(corners) {ss_100C_1v60 ff_n40C_1v95}
set design(slow) ss_100C_1v60
set design(fast) ff_n40C_1v95
set design(partition) head_raster
set design(pll) ouzel_pll
set design(sram) sky130_sram_2kbyte_1rw1r_32x512_8
set design(dont_use) {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# synthesis, with the partition's recipe
set synth(black_boxes) {head_raster ouzel_pll}
set synth(abc_script) $::env(FLOW_HOME)/scripts/abc_area.script
set synth(abc_delay_ps) 12900
set synth(abc_driver) sky130_fd_sc_hd__buf_2
set synth(abc_load_ff) 10
set synth(extra_map) $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set synth(clock_gate_cell) sky130_fd_sc_hd__sdlclkp_1
set synth(dont_use) {sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*}

# floorplan
set floorplan(aspect) 1.25
set floorplan(aspect_tolerance) 0.005
set floorplan(core_margin) 20.0
set floorplan(partition_channel) 30.0
set floorplan(partition_gap) 35.0
set floorplan(partition_side_space) 40.0
set floorplan(north_rows) 16.32
set floorplan(sram_channel) 115.0
set floorplan(sram_row_pitch) 6.9
set floorplan(sram_row_offset) 0.8
set floorplan(strip) 180.0
set floorplan(pll_halo) 25.0
set floorplan(pll_inset) 25.0
set floorplan(pll_column) 30.0
set floorplan(bank_column) 30.0
set floorplan(bank_read_column) 60.0
set floorplan(output_region) 120.0
set floorplan(read_mouth_depth) 60.0
set floorplan(pin_gap_width) 4.0
set floorplan(pll_feed,VDDA) S
set floorplan(pll_feed,VSS) N
set floorplan(min_layer) met1
set floorplan(max_layer) met5
set floorplan(pin_layer_horizontal) met3
set floorplan(pin_layer_vertical) met2
set floorplan(tap_distance) 14

# line buffers face port 0 east and its controls north, banks face port 1
# into the read column between the pair
set floorplan(orient,line) MYR90
set floorplan(orient,bank0) R270
set floorplan(orient,bank1) MYR90
set floorplan(orient,bank2) R270
set floorplan(orient,bank3) MYR90

set pins(west) {apb_* rst_n test_mode scan_en scan_in* scan_out*}
set pins(east) {row_*}
set pins(south) {ref_clk}
set pins(north_clock) core_clk_out

# scan
# Chain k of the core domain enters partition u_head(k/2) on its scan input
# k%2 and comes back from the partition's scan output of the same number.
set scan(enable) scan_en
set scan(partition) u_head
set scan(core_out) {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set scan(apb_in) {scan_in[8]}
set scan(apb_out) {scan_out[8]}
set scan(out) [concat $scan(core_out) [list $scan(apb_out)]]
set scan(source,core) u_pll/clk_out
set scan(source,apb) apb_pclk
set scan(source,ref) ref_clk
set scan(sync_first) *stage1_q_reg
set scan(band_height) 20.0

# power grid
set pdn(power) VDD
set pdn(ground) VSS
set pdn(analog) VDDA
set pdn(rail_width) 0.48
set pdn(rail_pitch) 5.44
set pdn(met4_width) 1.60
set pdn(met4_pitch) 27.14
set pdn(met5_width) 1.60
set pdn(met5_pitch) 27.20
set pdn(ground_feed_reach) 30.0

# placement
set place(density) 0.45
set place(routability_driven) 1
set place(channel_blockage) 1
set place(read_columns) {{u_bank0 u_bank1} {u_bank2 u_bank3}}
set place(read_pins) dout1*
# read registers stand this far in from their bank's face
set place(read_inset) 8.0
set place(pad_sites) 1
# buffer_ports otherwise picks a delay cell
set place(port_buffer) sky130_fd_sc_hd__buf_2
# a partition output whose net spans more than this (um, half perimeter)
# gets this buffer this far (um) outside the partition's pin
set place(partition_out_span) 400.0
set place(partition_out_buffer) sky130_fd_sc_hd__buf_8
set place(partition_out_gap) 12.0
set place(setup_margin) 0.0
# Routed nets came out longer than placement's estimate, and 434 pins broke
# the slew limit once extracted, so electrical repair keeps margins.
set place(slew_margin) 30
set place(cap_margin) 20
# Nets of 0.8 to 1 mm on met3 and met5 broke the antenna side-area ratio
# even with diodes, so repair splits wires longer than this (um).
set place(max_wire) 600
set place(repair_tns) 100

# clock tree
set cts(buffers) {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(root_buffer) sky130_fd_sc_hd__clkbuf_16
set cts(cluster_size) 30
set cts(cluster_diameter) 60
set cts(hold_margin) 0.10
set cts(partition_pin) clk
set cts(clock_gate) sky130_fd_sc_hd__sdlclkp_4
set cts(delay_buffer) sky130_fd_sc_hd__clkbuf_16
# the builder names the main tree's buffers after its net
set cts(tree_suffix) _core_clock
# register trunk: regions on a grid of starting centres (columns, rows), clock
# gates within reach share a trunk, a gate's registers in regions of about
# this many, and a stage of clkbuf_16 every so many um
set cts(region_grid) {6 3}
set cts(gate_region_size) 40
# leaf buffers for clusters of about this many registers
set cts(leaf_buffer) sky130_fd_sc_hd__clkbuf_16
set cts(leaf_size) 16
set cts(gate_group_reach) 400.0
set cts(trunk_spacing) 1200.0
set cts(other_clocks) {apb_pclk ref_clk}
# regions level to the latest within the tolerance (ns), with buffers taken
# as this long at ss until measured
set cts(region_buffer) sky130_fd_sc_hd__clkbuf_4
set cts(region_step) 0.22
set cts(region_tolerance) 0.08
set cts(region_rounds) 6
set cts(sram_reach) 1500
set cts(sram_buffer) sky130_fd_sc_hd__clkbuf_8
# clock buffers keep this far from macros and hard blockages, the root
# buffers farther from the PLL's halo
set cts(keepout_margin) 5.0
set cts(root_clearance) 8.0
# a tree buffer further than this from its loads' centre moves there
set cts(centre_reach) 100.0
# a register further than this from its clock driver, or with more clock
# slew at ss (ns), moves to a nearer leaf
set cts(sink_reach) 120.0
set cts(sink_slew) 0.20
# ns per um of clock wire from a leaf buffer, and of the buffer at the pin,
# for choosing an SRAM's leaf
set cts(wire_delay) 0.0008
set cts(sram_buffer_delay) 0.45
set cts(balance_tolerance) 0.20
# the ECO splits a clock leaf with more sinks than this, or more extracted
# clock slew at ss (ns) than this
set cts(eco_leaf_limit) 24
set cts(eco_leaf_slew) 0.21
# core_clk_out: its pin buffer stands this far inside the north edge, and its
# two buffers take about this long at ss (ns)
set cts(forward_inset) 8.0
set cts(forward_buffers) 0.45
# the partition pins' last chain stage stands this far south of the pin
set cts(pin_buffer_offset) 6.0
set cts(max_delay_buffers) 30
set cts(setup_margin) 0.0

# routing
set route(adjustment) {met1 0.45 met2 0.35 met3 0.2 met4 0.15 met5 0.1}
set route(clock_min_layer) met3
# Diodes added after repair broke the slew limit at a top with 30% margin.
set route(slew_margin) 50
set route(cap_margin) 20
# Slew repair at global route works on placement's estimate with its wire
# capacitance scaled by this much, since the estimate gave 0.33 to 0.43 of
# the extracted capacitance on the long top nets.
set route(slew_wire_scale) 3.0
# A repair cell inside a macro moves this far (um) out of it, its centre
# past the edge (top::clear_macros); legalization then finds its row.
set route(macro_clearance) 5.0
# A margin of 0.05 ns left one hold miss of 8 ps at tt.
set route(hold_margin) 0.08
set route(antenna_margin) 30
set route(antenna_rounds) 4
# the ECO repairs nets over this slew (ns) on extracted parasitics, short of
# the SDC's 0.75 for the diodes that come after
set route(eco_slew_list) 0.65
set route(eco_setup_margin) 0.3
set route(eco_threads) 8
set route(end_iteration) 64
# Global route may leave this much overflow to the detailed router: gcells
# on an SRAM's edge count as full where a pin sits just outside it.
set route(max_overflow) 100

# finish
set finish(fill) {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
