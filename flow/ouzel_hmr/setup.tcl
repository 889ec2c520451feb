# ouzel_hmr: libraries, views and netlist

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../lib/setup.tcl
foreach file {floorplan pdn place report macro_query keepout} {
  source $flow_dir/../lib/$file.tcl
}
source $flow_dir/scan.tcl
flow::settings $flow_dir/settings.tcl

foreach name {OUT_DIR NETLIST SDC PLL_LEF PLL_LIB PARTITION_LEF PARTITION_LIB SRAM_LEF SRAM_LIB} {
  if {![info exists ::env($name)]} {
    flow::fail "setup: $name is not set"
  }
}
foreach name {NETLIST SDC PLL_LEF PARTITION_LEF SRAM_LEF SRAM_LIB} {
  if {![file exists $::env($name)]} {
    flow::fail "setup: $name $::env($name) does not exist"
  }
}

# timing views
# The macros' views for the other corners stand beside the slow one, named
# by corner. The SRAM has only its typical view, which the constraints derate.
flow::read_libraries $design(corners)
foreach corner $design(corners) {
  read_liberty -corner $corner $::env(SRAM_LIB)
  foreach name {PLL_LIB PARTITION_LIB} {
    set view [string map [list $design(slow) $corner] $::env($name)]
    if {![file readable $view]} {
      flow::fail "setup: no $corner view for $name at $view"
    }
    read_liberty -corner $corner $view
  }
}

# A stage starts from the database of the one before, the floorplan from the
# netlist.
if {[info exists input_db]} {
  read_db $::env(OUT_DIR)/$input_db
} else {
  flow::read_lefs
  read_lef $::env(SRAM_LEF)
  read_lef $::env(PLL_LEF)
  read_lef $::env(PARTITION_LEF)
  read_verilog $::env(NETLIST)
  link_design $design(top)
}
flow::set_rc $design(corners)
# The constraints derate the SRAM's typical view by more than 2 at the slow
# corner on purpose, so the tool's warning about it is not a fault.
suppress_message STA 469
flow::read_constraints $::env(SDC)
set_dont_use $design(dont_use)
