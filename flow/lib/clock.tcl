# Clock tree procedures

# The SDC's port budgets count from the built tree's mean arrival, so it is
# read again once the tree exists.
proc flow::constraints_after_tree {sdc} {
  set ::clock_tree_built 1
  flow::read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# A clock leaf buffer (an instance matching one of patterns) with more sinks
# than limit, or with more clock slew at a sink than slew (ns, on whatever
# parasitics are loaded), gets a twin on the same input, named with the
# given suffix, which takes the half of its sinks farther from it along the
# longer side of their box. The twin stands at the centre of its sinks, to
# be legalized with the other new cells. Returns the number of twins.
proc flow::split_leaves {patterns limit slew suffix} {
  set block [ord::get_db_block]
  set twins 0
  foreach inst [$block getInsts] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set match 1
      }
    }
    if {!$match || [$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[flow::centre [$iterm getInst]]]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set worst 0.0
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set worst [tcl::mathfunc::max $worst [get_property $pin slew_max_rise]]
    }
    if {[llength $sinks] <= $limit && $worst <= $slew} {
      continue
    }
    lassign [flow::centre $inst] leaf_x leaf_y
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set leaf_coordinate [expr {$axis == 1 ? $leaf_x : $leaf_y}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set low [lrange $sinks 0 [expr {$half - 1}]]
    set high [lrange $sinks $half end]
    set low_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]]] / [llength $low]}]
    set high_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]]] / [llength $high]}]
    set moved [expr {abs($low_mean - $leaf_coordinate) > abs($high_mean - $leaf_coordinate) ? $low : $high}]
    set sum_x 0
    set sum_y 0
    foreach sink $moved {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set master [$inst getMaster]
    set twin [odb::dbInst_create $block $master [$inst getName]_$suffix]
    set twin_net [odb::dbNet_create $block [$output getName]_$suffix]
    if {$twin eq "NULL" || $twin_net eq "NULL"} {
      flow::fail "clock leaves: [$inst getName]_$suffix exists already"
    }
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input
    [$twin findITerm X] connect $twin_net
    foreach sink $moved {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation [expr {$sum_x / [llength $moved] - [$master getWidth] / 2}] \
      [expr {$sum_y / [llength $moved] - [$master getHeight] / 2}]
    $twin setPlacementStatus PLACED
    incr twins
  }
  return $twins
}
