# head_raster flow checks on a broken copy of the placed database or SDC

source flow/lib/setup.tcl
source flow/lib/pdn.tcl
source flow/lib/report.tcl
flow::settings $::env(SETTINGS)
set case $::env(CASE)
set scratch $::env(SCRATCH)
file mkdir $scratch

read_db $::env(ODB)
flow::read_libraries $design(corners)
flow::set_rc $design(corners)

# SDC copy with one text replaced; a pattern that is gone stops the test
# before any flow check runs, so it cannot count as a rejection.
proc altered_sdc {name pattern replacement} {
  set channel [open $::env(SDC) r]
  set text [read $channel]
  close $channel
  if {[string first $pattern $text] < 0} {
    error "selftest: '$pattern' is not in $::env(SDC)"
  }
  set file $::scratch/$name.sdc
  set channel [open $file w]
  puts -nonewline $channel [string map [list $pattern $replacement] $text]
  close $channel
  return $file
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *__sdfxtp_* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

switch $case {
  unmatched {
    flow::read_constraints [altered_sdc unmatched "set_load 0.010 \[all_outputs\]" \
      "set_load 0.010 \[all_outputs\]\nset_input_delay 1.0 -clock core_clk \[get_ports no_such_port\]"]
  }
  unconstrained {
    flow::read_constraints [altered_sdc unconstrained " idle scan_out" " scan_out"]
    flow::check_constrained
  }
  supply {
    flow::read_constraints $::env(SDC)
    [[lindex [scan_flops] 0] findITerm VPWR] disconnect
    flow::check_supplies {VPWR VGND}
  }
  overlap {
    flow::read_constraints $::env(SDC)
    lassign [scan_flops] moved fixed
    $moved setLocation [[$fixed getBBox] xMin] [[$fixed getBBox] yMin]
    flow::check_legal
  }
  default {
    error "selftest: unknown case $case"
  }
}
puts "SELFTEST: the flow passed a bad input ($case)"
