# Netlist and estimated parasitics of a placed level, for developing the flat
# checks before the final databases exist
# openroad -no_init -exit scripts/flat_timing.dev.tcl, with ODB, OUT_DIR and LIBS

source flow/lib/setup.tcl

foreach name {ODB OUT_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FLAT TIMING FAILED: $name is missing"
    exit 1
  }
}
set corners {ss_100C_1v60 ff_n40C_1v95}
set out $::env(OUT_DIR)

# Macro views are named for the slow corner, and the SRAM has one view.
flow::read_libraries $corners
foreach corner $corners {
  foreach view [expr {[info exists ::env(LIBS)] ? $::env(LIBS) : ""}] {
    read_liberty -corner $corner [string map [list ss_100C_1v60 $corner] $view]
  }
}
read_db $::env(ODB)
flow::set_rc $corners
set name [[ord::get_db_block] getName]
write_verilog $out/$name.v

# estimate_parasitics appends the corner to the file name.
estimate_parasitics -placement -spef_file $out/$name.spef
foreach corner $corners {
  file rename -force $out/${name}_$corner.spef $out/$name.$corner.spef
}
puts "development inputs: $out/$name.v, $out/$name.CORNER.spef from $::env(ODB)"
