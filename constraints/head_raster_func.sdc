# head_raster, functional mode

set period 13.333

# core clock
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test controls
# Scan is off in functional mode, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the clock-gate test enables and reset bypasses are idle.
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# profile stream
# The head pins of the top have 6.0 ns from outside, and the top's port
# buffers and the route down to the partition took up to 1.84 ns more at ss
# (run R12's port budgets, in_data and in_ready), so each side keeps 8.3 ns.
# The earliest in_data arrived 0.01 ns before the mean clock at ff, so the
# inputs are held for 0.25 ns before it.
set stream_in [get_ports {in_valid in_data* in_header}]
set_input_delay {*}$core -max 8.3 $stream_in
set_input_delay {*}$core -min -0.25 $stream_in
set_output_delay {*}$core -max 8.3 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# ports facing the top's registers and SRAMs
# These run register to register between the levels, with a register right
# at the pin on this side. Each group starts from half the period for the
# top, and a group whose top side needed more in run R12's port budgets gets
# that figure and about 0.3 ns more, since the partition's own paths to and
# from these pins had over 3.9 ns of slack.
# The earliest line buffer read data came 0.07 ns after the mean clock at
# ff, so the inputs are held for 0.1 ns before it.
set half [expr {$period / 2.0}]
set top_in [get_ports {lb_rdata* cell_ready band_base* band_valid}]
set_input_delay {*}$core -max $half $top_in
set_input_delay {*}$core -min -0.1 $top_in

# scan chain
# scan_in comes from the previous partition's scan_out across the die, up
# to 9.82 ns after the mean clock at ss and no earlier than 0.3 ns after it
# at ff (R12).
set_input_delay {*}$core -max 10.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]

# configuration and reset
# rst_n reached the partition 6.37 ns after the mean clock (R12). The
# earliest configuration input came 0.047 ns before the mean clock at ff
# (cfg_step_limit[8] of u_head1, run R13's port budgets) and the top's tree
# moves these arrivals by up to 0.1 ns from run to run, so the inputs are
# held for 0.15 ns before it.
set config_in [get_ports {rst_n cfg_enable cfg_discard cfg_step_limit*}]
set_input_delay {*}$core -max 7.0 $config_in
set_input_delay {*}$core -min -0.15 $config_in

# outputs to the top
# The cell and event outputs cross the die to the retire and register units,
# up to 9.57 ns at ss (cell_row), so they keep 9.9 ns outside. Line buffer,
# low row and scan outputs needed up to 0.11 ns of hold outside at ff
# (low_row), so every output holds 0.3 ns after the mean clock.
set top_out [get_ports {lb_csb lb_web lb_addr* lb_wdata* low_row* low_row_valid idle scan_out*}]
set far_out [get_ports {cell_valid cell_col* cell_row* cell_height* evt_profile evt_strip_break evt_tri_dropped evt_cell_late}]
set_output_delay {*}$core -max $half $top_out
set_output_delay {*}$core -max 9.9 $far_out
set_output_delay {*}$core -min -0.3 $top_out
set_output_delay {*}$core -min -0.3 $far_out
