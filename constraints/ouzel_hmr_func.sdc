# ouzel_hmr, functional mode

set period 13.333

# reference and core clocks
create_clock -name ref_clk -period 40.0 [get_ports ref_clk]
# The PLL output is a clock source of its own. Defining the clock on the macro
# pin also stops ref_clk there, so the bypass arc carries no clock in this mode.
create_clock -name core_clk -period $period [get_pins u_pll/clk_out]
# core_clk_out forwards the core clock to the neighbouring blocks. It is
# declared on the port so that its latency is traced from the PLL pin.
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -master_clock core_clk -divide_by 1 [get_ports core_clk_out]

# APB clock
create_clock -name apb_clk -period 40.0 [get_ports apb_pclk]

# uncertainty, PLL jitter included
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# Scan is off in functional mode, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the PLL runs, clock gates follow their enables and the
# reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate
# The SRAMs have a typical view only. Their delays are scaled by the kit's
# flop ratios to typical (2.1 at ss, 0.62 at ff) with the 5% variation on top,
# and by at least 10% at any corner. A session without a named corner, such as
# a multi-corner flow step, takes both extremes.
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : ""}]
switch -- $role {
  slow    { set sram_late 2.205; set sram_early 0.90 }
  typical { set sram_late 1.10;  set sram_early 0.90 }
  fast    { set sram_late 1.10;  set sram_early 0.589 }
  default { set sram_late 2.205; set sram_early 0.589 }
}
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late $sram_late $sram_cells
set_timing_derate -cell_delay -early $sram_early $sram_cells

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# head streams
set head_in [get_ports {head*_valid head*_data* head*_header}]
set_input_delay {*}$core -max 6.0 $head_in
set_input_delay {*}$core -min 0.0 $head_in
set_output_delay {*}$core -max 6.0 [get_ports head*_ready]
set_output_delay {*}$core -min 0.0 [get_ports head*_ready]

# row output
set row_out [get_ports {row_valid row_data* row_number* row_last}]
set_input_delay {*}$core -max 6.7 [get_ports row_ready]
set_input_delay {*}$core -min 0.0 [get_ports row_ready]
set_output_delay {*}$core -max 6.7 $row_out
set_output_delay {*}$core -min 0.0 $row_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 16.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 16.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# scan ports
# They carry no functional data here, but the last flop of each chain still
# drives its scan_out. Chains 0 to 7 are in the core domain and chain 8 in the
# APB domain; each gets 40% of its clock period, as in shift mode.
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 5.333 $core_chain_in
set_input_delay {*}$core -min 0.0 $core_chain_in
set_output_delay {*}$core -max 5.333 $core_chain_out
set_output_delay {*}$core -min 0.0 $core_chain_out
set_input_delay {*}$apb -max 16.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 16.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[8]}]

# asynchronous resets
# rst_n clears the core reset synchronizer at once and is released through it,
# so the pin gets a bound on its delay instead of a clocked budget.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# The release of rst_n is synchronized, so it has no hold relation to a clock.
set_false_path -hold -from [get_ports rst_n]
# apb_presetn clears the APB reset synchronizer and is released through it.
set_max_delay $period -ignore_clock_latency -from [get_ports apb_presetn]
# The release of apb_presetn is synchronized, so it has no hold relation to a clock.
set_false_path -hold -from [get_ports apb_presetn]

# reference clock crossings
# The reference domain holds only the lock synchronizer, which times lock as
# an ordinary reference-clock path. Its output reaches the core only through
# the clear of the core reset synchronizer, and lock itself reaches the APB
# domain only through the lock status synchronizer. One core period bounds both.
set_max_delay $period -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
# The same bound covers lock on its way into the APB status synchronizer.
set_max_delay $period -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks apb_clk]
# The reset release is synchronized in the core domain, so it has no hold relation to ref_clk.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
# lock enters the APB domain through a synchronizer, so no hold check applies.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks apb_clk]

# core and APB crossings
# Every path from APB to core ends at a synchronizer's first stage, at the
# clear of the APB reset catch pair, or at a register that loads handshake
# data held stable since before its request was synchronized. One core period
# bounds each of them.
set_max_delay $period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The same bound covers the acknowledge, the read data and the clear of the core reset catch pair.
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The clocks are asynchronous and these data are synchronized or held, so no hold check applies.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Likewise from core to APB, where the data are synchronized or held as well.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# SRAM pin slew
# The SRAM view limits address and mask slew to 0.04 ns, which no cell meets
# at the end of a channel route. Those pins are held to this design limit.
set_max_transition 0.75 [current_design]
