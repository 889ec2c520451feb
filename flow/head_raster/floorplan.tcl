# head_raster floorplan

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
flow::settings $::env(SETTINGS)
set out $::env(OUT_DIR)

flow::read_lefs
flow::read_libraries $design(corners)
read_verilog $out/synth.v
link_design $design(top)
flow::set_rc $design(corners)
flow::read_constraints $::env(SDC)
set_dont_use $design(dont_use)

# size
set cell_area [flow::cell_area]
lassign $floorplan(core_margin) margin_x margin_y
lassign [flow::square_from_area $cell_area $floorplan(utilization) $margin_x $margin_y unithd] die core_width core_height
initialize_floorplan -site unithd -die_area [list 0 0 $die $die] \
  -core_area [list $margin_x $margin_y [expr {$die - $margin_x}] [expr {$die - $margin_y}]]
source $flow::platform/make_tracks.tcl

# gate test enables
# Synthesis tied the test enables of its own clock gates low. They join the
# scan enable here, so that gated registers shift, and a tie cell left with
# no load goes.
set block [ord::get_db_block]
set scan_net [$block findNet $scan(enable)]
set rejoined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $synth(clock_gate_cell)} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  set tie_net [$test_pin getNet]
  if {$tie_net eq $scan_net} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_net
  incr rejoined
  set remaining [$tie_net getITerms]
  if {[llength $remaining] == 1} {
    set tie [[lindex $remaining 0] getInst]
    if {[string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]]
        && [[$tie findITerm HI] getNet] eq "NULL"} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}
puts "floorplan: $rejoined clock gate test enables joined to $scan(enable)"

# scan flops
# Flops become scan flops before placement, so placed timing sees them.
set_dft_config -max_chains $scan(chains) -clock_mixing no_mix
scan_replace
flow::isolate_scan_outputs $scan(out) sky130_fd_sc_hd__buf_2

# pins
flow::place_pins_by_edge

# taps and end caps
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -endcap_master sky130_fd_sc_hd__decap_3

# record
set report [open $out/reports/floorplan.txt w]
puts $report [format "cell area %.1f um2\ntarget utilization %.2f\ncore %.2f x %.2f um\ndie %.2f x %.2f um" \
  $cell_area $floorplan(utilization) $core_width $core_height $die $die]
puts $report [format "utilization at floorplan %.3f" [expr {$cell_area / ($core_width * $core_height)}]]
close $report
# The synthesized area stays with the database for the floorplan check.
odb::dbDoubleProperty_create [ord::get_db_block] synthesized_cell_area $cell_area
flow::save $out/2_floorplan.odb
