# Synthesis of one level with Yosys: yosys -c flow/synth.tcl

yosys -import

source $::env(SETTINGS)
set top $design(top)
set out $::env(OUT_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set liberty $kit/sky130_fd_sc_hd__$design(slow).lib
file mkdir $out

set dont_use {}
foreach pattern [concat $design(dont_use) $synth(dont_use)] {
  lappend dont_use -dont_use $pattern
}

# read
read_liberty -overwrite -setattr liberty_cell -lib $liberty
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Modules stay apart, so that equal registers of the lanes are not merged
# and path reports keep the unit names.
synth -top $top -run :fine -noabc -booth
keep_hierarchy

# carry chains
# Adders and accumulators go to a submodule of each unit, so that ABC maps
# them for delay and the rest of the unit for area. With one area mapping
# for all, ABC turned the prefix carries into ripple chains.
#
# submod names a new port n<k> after a wire with a private name, in the
# order of the wires' addresses in memory, so two runs on the same RTL gave
# different port orders and netlists (a clean rebuild of run R21's partition
# had 14,707 lines of its netlist changed and failed at routing). The wires
# at the carry cells therefore get public names first, in the module's own
# order, and the design is sorted after the split.
if {$synth(carry_script) ne ""} {
  setattr -set submod {"carry"} {t:$alu} {t:$macc_v2} {t:$lcu}
  yosys rename -enumerate -pattern carry_net_% {t:$alu} {t:$macc_v2} %u {t:$lcu} %u %x {w:$*} %i
  submod
  write_rtlil -sort /dev/null
}
set fine [list -noabc -booth]
if {$synth(extra_map) ne ""} {
  lappend fine -extra-map $synth(extra_map)
}
synth -top $top -run fine: {*}$fine
opt -purge

# clock gates
# Every group of enable flops gets a gate in place of its hold multiplexers.
# Their test enables are tied low here, and the floorplan joins them to the
# scan enable.
if {$synth(clock_gating)} {
  clockgate -pos $synth(clock_gate_cell) GATE:CLK:GCLK -tie_lo SCE -min_net_size $synth(clock_gate_min)
  yosys rename -enumerate -pattern enable_gate_% t:$synth(clock_gate_cell)
}

# registers
dfflibmap -liberty $liberty {*}$dont_use
opt

# Flops take the name of the register they hold before ABC renames the
# logic, so that equivalence finds them by name.
yosys rename -wire -suffix _reg t:sky130_fd_sc_hd__*df*
setundef -zero

# logic at the slow corner
set mapping [list -liberty $liberty {*}$dont_use]
if {$synth(abc_delay_ps) ne ""} {
  set constraints $out/abc.constr
  set channel [open $constraints w]
  puts $channel "set_driving_cell $synth(abc_driver)"
  puts $channel "set_load $synth(abc_load_ff)"
  close $channel
  lappend mapping -constr $constraints -D $synth(abc_delay_ps)
}
if {$synth(carry_script) ne ""} {
  abc {*}$mapping -script $synth(carry_script) *_carry
}
if {$synth(abc_script) ne ""} {
  lappend mapping -script $synth(abc_script)
}
abc {*}$mapping
if {$synth(carry_script) ne ""} {
  flatten
}

# Ports stay buses, as in the RTL, for gate-level simulation against it.
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# checks
select -assert-min 1 t:$synth(clock_gate_cell)
check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $liberty

write_verilog -noattr -nohex -nodec $out/synth.v
