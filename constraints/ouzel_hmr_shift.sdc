# ouzel_hmr, scan shift

set period 50.0

# scan clock through the PLL bypass
create_clock -name scan_clk -period $period [get_ports ref_clk]
# core_clk_out follows the bypassed clock in this mode and is declared on the
# port for the same reason as in functional mode.
create_generated_clock -name core_clk_out -source [get_ports ref_clk] -master_clock scan_clk -divide_by 1 [get_ports core_clk_out]

# APB clock, shifting its own chain
create_clock -name apb_clk -period $period [get_ports apb_pclk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# Shift mode holds scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode selects the PLL bypass, opens the clock gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate, as in functional mode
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
set scan [at_mean_arrival scan_clk]
set apb [at_mean_arrival apb_clk]

# scan ports
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$scan -max 20.0 $core_chain_in
set_input_delay {*}$scan -min 0.0 $core_chain_in
set_output_delay {*}$scan -max 20.0 $core_chain_out
set_output_delay {*}$scan -min 0.0 $core_chain_out
set_input_delay {*}$apb -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[8]}]

# functional ports
# Their flops shift in this mode, but the outputs still follow them, so every
# port keeps the scan budget against the clock of its domain.
set core_in [get_ports {head*_valid head*_data* head*_header row_ready}]
set core_out [get_ports {head*_ready row_valid row_data* row_number* row_last}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$scan -max 20.0 $core_in
set_input_delay {*}$scan -min 0.0 $core_in
set_output_delay {*}$scan -max 20.0 $core_out
set_output_delay {*}$scan -min 0.0 $core_out
set_input_delay {*}$apb -max 20.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 20.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# asynchronous resets
# In test mode rst_n reaches the core flops straight from the pin, and the
# tester holds it while the chains shift. It gets a bound instead of a budget.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_n]
# rst_n does not change while the chains shift, so it has no hold relation.
set_false_path -hold -from [get_ports rst_n]
# apb_presetn reaches the APB flops straight from the pin in test mode.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports apb_presetn]
# apb_presetn does not change while the chains shift, so it has no hold relation.
set_false_path -hold -from [get_ports apb_presetn]

# APB and scan clock crossings
# With scan_en high every flop loads its scan input, and no chain crosses
# between apb_pclk and ref_clk, so the functional paths between the two
# clocks carry nothing that shifting samples. One core period bounds them,
# as in functional mode.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks scan_clk]
# The same bound covers the functional paths from the core flops to the APB flops.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks apb_clk]
# Neither clock samples the other's functional data while shifting, so no hold check applies.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks scan_clk]
# Likewise from the core flops to the APB flops.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks apb_clk]

# resets to the ports
# The tester holds both resets while the chains shift, and in test mode they
# reach row_valid and apb_pready through the reset gating alone, so these
# pin-to-port paths carry nothing to time. Their bounds to the flops stay.
set_false_path -from [get_ports {rst_n apb_presetn}] -to [all_outputs]

# SRAM pin slew, as in functional mode
set_max_transition 0.75 [current_design]
