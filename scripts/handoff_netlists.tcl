# Hand-off netlists of one level, written from its final database
#   openroad -no_init -exit scripts/handoff_netlists.tcl
# with DB (the final database), LOGICAL and PHYSICAL (the files to write).
# The logical netlist leaves out the cells without a function (fill, decap
# and well taps); the physical one holds every cell with its supply pins,
# as layout-versus-schematic reads it.

proc fail {message} {
  puts "HANDOFF NETLISTS FAILED: $message"
  exit 1
}
foreach name {DB LOGICAL PHYSICAL PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(DB)]} {
  fail "no database $::env(DB)"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_db $::env(DB)
write_verilog -include_pwr_gnd $::env(PHYSICAL)
# Without supply pins, a fill, decap or tap instance is a line of its own
# with no connection; the logical netlist drops those lines.
write_verilog $::env(LOGICAL).full
set input [open $::env(LOGICAL).full r]
set output [open $::env(LOGICAL) w]
set dropped 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_\d+ \S+ \(\);$} $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $::env(LOGICAL).full
if {$dropped == 0} {
  fail "no fill, decap or tap instance found in the netlist"
}
puts "handoff netlists: $dropped fill, decap and tap instances left out of $::env(LOGICAL)"
foreach file [list $::env(LOGICAL) $::env(PHYSICAL)] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file was not written"
  }
}
puts "HANDOFF NETLISTS DONE: $::env(LOGICAL), $::env(PHYSICAL)"
