# ouzel_hmr synthesis: yosys -c flow/ouzel_hmr/synth.tcl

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
# The hardened partition and the PLL come in as black boxes with their RTL
# ports, and the SRAM as the cell of its timing view.
read_liberty -overwrite -setattr liberty_cell -lib $liberty
read_liberty -lib $::env(SRAM_LIB)
set black_boxes {}
foreach module $synth(black_boxes) {
  lappend black_boxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$black_boxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Yosys would write the partition's parameters on each instance, and the
# hardened block's abstract has none, so they are taken off the black boxes.
set listing $out/black_box_cells.il
set selection [lmap module $synth(black_boxes) {string cat t:$module}]
tee -q -o $listing dump {*}$selection
set channel [open $listing r]
set parameters {}
foreach {match name} [regexp -all -inline -line {^\s+parameter \\(\S+)} [read $channel]] {
  lappend parameters $name
}
close $channel
foreach name [lsort -unique $parameters] {
  setparam -unset $name {*}$selection
}

# flatten around the black boxes
synth -top $top -flatten -run :fine -noabc -booth
synth -top $top -run fine: -noabc -booth -extra-map $synth(extra_map)
opt -purge

# registers
dfflibmap -liberty $liberty {*}$dont_use
opt
yosys rename -wire -suffix _reg t:sky130_fd_sc_hd__*df*
setundef -zero

# logic at the slow corner
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth(abc_driver)"
puts $channel "set_load $synth(abc_load_ff)"
close $channel
abc -liberty $liberty {*}$dont_use -script $synth(abc_script) -constr $constraints -D $synth(abc_delay_ps)

# Ports stay buses, as in the RTL, for gate-level simulation against it.
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# checks
select -assert-count 4 t:$design(partition)
select -assert-count 1 t:$design(pll)
select -assert-count 8 t:$design(sram)
select -assert-min 1 t:$synth(clock_gate_cell)
check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $liberty

write_verilog -noattr -nohex -nodec $out/synth.v
