# Analysis synthesis with operators and multiplexers in submodules of their unit

yosys -import

source $::env(SETTINGS)
set top $design(top)
set out $::env(OUT_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set liberty $kit/sky130_fd_sc_hd__$design(slow).lib
set level_top [expr {[info exists design(partition)]}]
file mkdir $out

set dont_use {}
foreach pattern [concat $design(dont_use) $synth(dont_use)] {
  lappend dont_use -dont_use $pattern
}

# Settings older than the carry split and the synthesized clock gates lack
# these keys, and then the analysis runs the earlier recipe.
set carry_script ""
if {[info exists synth(carry_script)]} {
  set carry_script $synth(carry_script)
}
set clock_gating [expr {[info exists synth(clock_gating)] && $synth(clock_gating)}]

# read
read_liberty -overwrite -setattr liberty_cell -lib $liberty
set black_boxes {}
if {$level_top} {
  read_liberty -lib $::env(SRAM_LIB)
  foreach module $synth(black_boxes) {
    lappend black_boxes --blackboxed-module $module
  }
}
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$black_boxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

if {$level_top} {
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
}

# slang names each module after its instance path
proc unit_of {module top} {
  if {$module eq $top} {
    return $top
  }
  if {[regexp {^[^$]+\$([^.]+)\.([A-Za-z0-9_]+)} $module -> owner unit] && $owner eq $top} {
    return $unit
  }
  return ""
}

proc modules {} {
  tee -q -o $::out/modules.txt ls
  set channel [open $::out/modules.txt r]
  set names {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "*modules:" $line]} {
      continue
    }
    lappend names [string trimleft $line "\\"]
  }
  close $channel
  return $names
}

# coarse
# The top is flattened as in the flow, except that the unit modules stay,
# so that their operators can be told apart.
if {$level_top} {
  foreach module [modules] {
    if {[regexp {^[^$]+\$([^.]+)\.[A-Za-z0-9_]+$} $module -> owner] && $owner eq $top} {
      setattr -mod -set keep_hierarchy 1 $module
    }
  }
  synth -top $top -flatten -run :fine -noabc -booth
} else {
  synth -top $top -run :fine -noabc -booth
}
keep_hierarchy

# first commands of the fine step, so that memories give their read muxes
opt -fast -full
memory_map
opt -full
tee -o $out/coarse_stat.txt stat

# operators and muxes into submodules
# With a carry script, the cells that the flow moves to its carry submodule
# get one of their own, so that ABC maps them with that script here too.
set carry {t:$alu t:$macc_v2 t:$lcu}
set arithmetic {t:$mul t:$macc t:$macc_v2 t:$alu t:$add t:$sub t:$neg t:$lcu t:$fa t:$pow t:$div t:$mod t:$divfloor t:$modfloor n:$auto$booth.cc* n:$auto$compressor_tree.cc*}
set multiplexers {t:$mux t:$pmux t:$bmux t:$demux t:$shiftx t:$shift t:$shl t:$shr t:$sshl t:$sshr t:$_MUX_ t:$_MUX4_ t:$_MUX8_ t:$_MUX16_ t:$_NMUX_}
set index 0
set indices {}
set map [open $out/area_modules.txt w]
foreach module [modules] {
  set unit [unit_of $module $top]
  if {$unit eq ""} {
    error "module $module belongs to no unit"
  }
  incr index
  dict set indices $module $index
  puts $map "$index\t$unit\t$module"
}
close $map

# submod decides a port by whole wires, and a bus that is driven partly
# inside the group came out undriven, so wires are split into bits first.
splitnets -driver -ports

# muxes, then carry chains and other operators
set groups [list mux $multiplexers]
if {$carry_script ne ""} {
  lappend groups carry $carry
}
lappend groups arith $arithmetic
foreach {group selection} $groups {
  dict for {module index} $indices {
    yosys cd $module
    setattr -set submod \"area_${group}_$index\" {*}$selection
    yosys cd
  }
  submod
}
check -assert
keep_hierarchy
tee -o $out/split_stat.txt stat

# fine, as in the flow
set fine [list -noabc -booth]
if {$synth(extra_map) ne ""} {
  lappend fine -extra-map $synth(extra_map)
}
synth -top $top -run fine: {*}$fine
opt -purge

# clock gates, as in the flow
if {$clock_gating} {
  clockgate -pos $synth(clock_gate_cell) GATE:CLK:GCLK -tie_lo SCE -min_net_size $synth(clock_gate_min)
  yosys rename -enumerate -pattern enable_gate_% t:$synth(clock_gate_cell)
}

# Enable flops become a plain flop and a mux in dfflibmap, since the enable
# flops are not used, so the muxes are made here first and moved out.
tee -o $out/enable_stat.txt stat
select -set plain {t:$_MUX_}
dffunmap -ce-only
dict for {module index} $indices {
  yosys cd $module
  setattr -set submod \"area_enable_$index\" {t:$_MUX_} @plain %d
  yosys cd
}
submod
keep_hierarchy

# registers
dfflibmap -liberty $liberty {*}$dont_use
opt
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
if {$carry_script ne ""} {
  abc {*}$mapping -script $carry_script *_area_carry_*
}
if {$synth(abc_script) ne ""} {
  lappend mapping -script $synth(abc_script)
}
abc {*}$mapping

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

check -assert -mapped
tee -o $out/analysis_stat.txt stat -liberty $liberty
