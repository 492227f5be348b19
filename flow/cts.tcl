source flow/settings.tcl
source $::env(LAYOUT_TOOL_TCL)
source flow/reports.tcl

# DESIGN
read_db $build_dir/place.odb
source flow/corners.tcl
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7 and mostly on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# REGIONS
# The pass-through regions have done their work once global placement has
# put those flops beside their pins. The legalizer would keep every later
# cell (port, tree, repair and hold buffers) out of them, which pushed the
# east column's buffers into channel 4, so they are dissolved here.
set db [ord::get_db]
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and its logic.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# MACRO CLOCK GATES
# A macro whose clock comes through a gate of its own (release 1.4) is hung
# on the register tree with its gate. The gate stands at the macro's clock
# pin, so that the scan_en tree is planned to its place.
proc macro_clock_gate {inst {pin clk}} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
      return $gate
    }
  }
  return ""
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [macro_clock_gate $inst]
  if {$gate eq ""} continue
  dict set macro_gates [$gate getName] $inst
  $gate setLocation {*}[pin_centre [$inst findITerm clk]]
}

# CLOCK GATES
# Each clock gate moves to the middle of its registers, so that its part of
# the tree is built beside them. Placement had left the gate of the east
# column in channel 4, 40 um from its flops.
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_clock_gate]} continue
  set gate [sta::sta_to_db_inst $cell]
  if {[dict exists $macro_gates [$gate getName]]} continue
  set xs {}
  set ys {}
  foreach output [$gate getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] > 0} {
    $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
}
detailed_placement

# SCAN ENABLE TREE
# With a planned latency, scan_en gets a tree of even levels once the clock
# gates, whose test enables are among its loads, stand where they stay.
# Repair leaves the tree alone. Its delay stage follows the clock tree.
if {$scan_enable_planned} {
  source flow/scan_enable.tcl
  detailed_placement
}

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the clock net here and are
# hung on the register tree once it stands. A gated macro keeps its gate,
# whose clock pin leaves the net instead.
set macro_clock_pin clk
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [macro_clock_gate $inst]
  set iterm [expr {$gate eq "" ? [$inst findITerm $macro_clock_pin] : [$gate findITerm CLK]}]
  lappend macro_clocks $inst [$iterm getNet]
  $iterm disconnect
}

# CLOCK TREES
# Both trees are built from the die's middle out and balanced across the
# clock gates. The clock-path slew limit holds at the slow corner, so the
# typical corner keeps well inside the 60 ps that sign-off allows there.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set root_buffer BUFx16f_ASAP7_75t_L
set clock_slew_limit 60
set leaf_size 24
set leaf_diameter 20
set_max_transition -clock_path $clock_slew_limit [all_clocks]

# The clk tree is rooted at the die's middle. A buffer there takes over the
# whole clock net and the tree is built below it, so the wire from the pin
# up to it is the trunk. The middle falls on S1, and legalizing moves the
# buffer to the nearest free site.
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set middle [list [expr {[$die xCenter] / $dbu}] [expr {[$die yCenter] / $dbu}]]
set root [insert_buffer -net [get_nets clk] -buffer_cell $root_buffer -location $middle \
            -buffer_name clk_root -net_name clk_root]
set_dont_touch $root
detailed_placement

clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -sink_clustering_enable \
  -sink_clustering_size $leaf_size -sink_clustering_max_diameter $leaf_diameter -balance_levels \
  {*}[tool_options clock_tree_synthesis]
set root_inst [sta::sta_to_db_inst $root]
lassign [$root_inst getLocation] x y
puts [format "CTS clk root %s at %.1f %.1f um, die middle at %.1f %.1f um" [$root_inst getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] {*}$middle]

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside the leaf buffer nearest its
# clock pin, fed from that leaf's input, so that it sees about the leaf's
# latency. Only leaves reached without a clock gate qualify, since the
# macros were clocked ungated.
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $::tree_buffers} continue
    set output [$inst findITerm Y]
    set onward [tree_leaves [$output getNet]]
    if {[llength $onward] > 0} {
      lappend leaves {*}$onward
      continue
    }
    # With the macro gates of release 1.4 a leaf must clock a flop: a
    # buffer that feeds clock gates alone sits high in the tree, and a macro
    # hung beside it in the strip came 52 ps early.
    foreach load [[$output getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential] && !($::power && [string match ICG* [$master getName]])} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

# A gate's test enable was planned at the macro's pin, up to 15 um from
# where the gate stands once it is beside its leaf, so the enable moves to
# the nearest leaf buffer of the scan_en tree.
proc follow_enable_tree {gate} {
  lassign [$gate getLocation] x y
  set nearest ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_en_tree_0_* [$inst getName]]} continue
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the scan_en tree for [$gate getName]"
  }
  set test_enable [$gate findITerm SE]
  set planned [$test_enable getNet]
  set leaf_net [[$nearest findITerm Y] getNet]
  $planned setDoNotTouch 0
  $leaf_net setDoNotTouch 0
  $test_enable disconnect
  $test_enable connect $leaf_net
  $planned setDoNotTouch 1
  $leaf_net setDoNotTouch 1
}

set macro_buffer BUFx8_ASAP7_75t_L
set index 0
foreach {inst net} $macro_clocks {
  set pin_box [[$inst findITerm $macro_clock_pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  foreach leaf [tree_leaves $net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the [$net getName] tree for [$inst getName]"
  }
  set buffer [odb::dbInst_create $block [$db findMaster $macro_buffer] clkbuf_macro_$index]
  set buffer_net [odb::dbNet_create $block clknet_macro_$index]
  $buffer_net setSigType CLOCK
  set gate [macro_clock_gate $inst]
  if {$gate eq ""} {
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $buffer_net
    [$inst findITerm $macro_clock_pin] connect $buffer_net
    $buffer setLocation {*}[$nearest getLocation]
  } else {
    # The gate and its buffer stand beside the leaf, since the gate alone
    # gives the macro pin about 360 ps of slew at SS. They are two cells
    # where a register has one leaf, so the gate is fed from the net above
    # the leaf's driver, and the balance slows the branch by flavour to meet
    # the registers.
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    set feed_net [[$nearest findITerm A] getNet]
    set upper [[$feed_net getFirstOutput] getInst]
    if {[[$upper getMaster] getName] in $tree_buffers} {
      set feed_net [[$upper getFirstInput] getNet]
    }
    [$gate findITerm CLK] connect $feed_net
    [$inst findITerm $macro_clock_pin] disconnect
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $buffer_net
    [$inst findITerm $macro_clock_pin] connect $buffer_net
    $gate setLocation {*}[$nearest getLocation]
    $buffer setLocation {*}[$nearest getLocation]
    if {$scan_enable_planned} {
      follow_enable_tree $gate
    }
  }
  $buffer setPlacementStatus PLACED
  puts [format "CTS %s on %s, %.1f um away%s" [$inst getName] [$nearest getName] [expr {$nearest_distance / $dbu}] \
          [expr {$gate eq "" ? "" : " through [$gate getName]"}]]
  incr index
}
global_connect
detailed_placement

# PCLK INSERTION DELAY
# In scan shift both clocks come from the tester in phase and are timed
# together, so a pclk tree much shorter than the clk tree turns every path
# between the two into a hold repair, whose buffers then slow the same
# crossings in the functional mode. Buffers at the pclk root bring its mean
# arrival up to that of clk at the slow corner instead. Functional
# crossings are bounded without clock latency and don't see them.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_buffer BUFx4_ASAP7_75t_R
set delay_tolerance 10
set delay_buffers_max 16
set target [mean_clock_arrival clk SS]
set root_net [[$block findBTerm pclk] getNet]
set pin_box [[$block findBTerm pclk] getBBox]
set pin_location [list [expr {[$pin_box xCenter] / $dbu}] [expr {[$pin_box yCenter] / $dbu}]]
set added 0
while {[mean_clock_arrival pclk SS] < $target - $delay_tolerance && $added < $delay_buffers_max} {
  insert_buffer -net [get_nets [$root_net getName]] -buffer_cell $delay_buffer -location $pin_location \
    -buffer_name pclk_delay -net_name pclk_delay
  estimate_parasitics -placement
  incr added
}
detailed_placement
puts [format "CTS pclk delayed by %d buffers, mean arrival %.1f ps against %.1f ps of clk at SS" \
        $added [mean_clock_arrival pclk SS] $target]

# PORT BUDGETS ON THE BUILT TREE
# The constraints read again now refer the port delays to the register
# nearest the mean clock arrival.
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "CTS before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SCAN ENABLE LATENCY
# scan_en leaves the tester with the clock edge, so every scan-enable pin
# needs it later than the clock tree's insertion plus hold. The enable's
# tree is built for slew and fanout and is far quicker, so hold repair used
# to put the difference back as long chains inside it. With a planned
# latency, a delay stage at the tree's root brings the worst of those paths
# to a margin at the fast corner before repair, and repair has nothing to
# add on them.
proc enable_hold_slack {} {
  set slack Inf
  foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay min -corner FF -group_path_count 1] {
    set slack [expr {min($slack, [$path_end slack] * 1e12)}]
  }
  return $slack
}

# The tester drives the enable from the clocks' source edges, so it is
# timed here from a launch at 0 ps at the pin on each clock, not from the
# mean clock arrival that the port budgets count from.
if {$scan_enable_planned} {
  set_input_delay 0 -min -clock [get_clocks clk] [get_ports scan_en]
  set_input_delay 0 -min -clock [get_clocks pclk] -add_delay [get_ports scan_en]
  set enable_root [[$block findBTerm scan_en] getNet]
  set pin_box [[$block findBTerm scan_en] getBBox]
  set pin_location [list [expr {[$pin_box xCenter] / $dbu}] [expr {[$pin_box yCenter] / $dbu}]]
  set before [enable_hold_slack]
  insert_buffer -net [get_nets [$enable_root getName]] -buffer_cell $scan_enable_driver_cell -location $pin_location \
    -buffer_name scan_en_driver -net_name scan_en_driver
  estimate_parasitics -placement
  set added 0
  while {[enable_hold_slack] < $scan_enable_hold_target && $added < $scan_enable_delay_max} {
    insert_buffer -net [get_nets [$enable_root getName]] -buffer_cell $scan_enable_delay_cell -location $pin_location \
      -buffer_name scan_en_delay -net_name scan_en_delay
    estimate_parasitics -placement
    incr added
  }
  foreach net [$block getNets] {
    if {[string match scan_en_d* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  foreach inst [$block getInsts] {
    if {[string match scan_en_d* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "CTS scan_en delayed by %d %s, worst hold from scan_en at FF %.1f ps before, %.1f ps after, against %.1f ps" \
          $added $scan_enable_delay_cell $before [enable_hold_slack] $scan_enable_hold_target]
  if {[enable_hold_slack] < $scan_enable_hold_target} {
    error "the scan_en delay stage reached $scan_enable_delay_max cells short of its target"
  }
}

# REPAIR
# Setup binds at the slow corner and hold at the fast one. The macro inputs
# need about 50 ps of hold at every corner, which the hold buffers in the
# channels provide.
set hold_margin 10
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# SCAN ENABLE LEAVES
# Repair's hold buffers fill the channels between the line banks, and
# legalizing pushes scan_en leaves and their flops apart there. In the strip
# of release 1.4's first layouts two leaves ended 39 um from their loads'
# middle, and seven leaves gave their flops 131 to 190 ps of slew once
# routed, against the tree's 150 ps. The placed estimate at this point read
# 126 to 212 ps on those seven and 122 ps or less on every other leaf. So in
# release 1.4 each leaf whose loads read more than the target here steps up
# a size until they don't.
proc enable_leaf_slew {leaf} {
  set worst 0.0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

if {$scan_enable_planned && $power} {
  estimate_parasitics -placement
  set stepped 0
  foreach leaf [$block getInsts] {
    if {![string match scan_en_tree_0_* [$leaf getName]]} continue
    set before [enable_leaf_slew $leaf]
    if {$before <= $scan_enable_leaf_slew_target} continue
    $leaf setDoNotTouch 0
    foreach size $scan_enable_leaf_sizes {
      $leaf swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      if {[enable_leaf_slew $leaf] <= $scan_enable_leaf_slew_target} break
    }
    $leaf setDoNotTouch 1
    set after [enable_leaf_slew $leaf]
    puts [format "SCAN ENABLE leaf %s: %.1f ps of slew as %s, %.1f ps as %s%s" [$leaf getName] $before \
            [lindex $scan_enable_levels 0] $after [[$leaf getMaster] getName] \
            [expr {$after > $scan_enable_leaf_slew_target ? ", still above the target" : ""}]]
    incr stepped
  }
  detailed_placement
  check_placement
  estimate_parasitics -placement
  puts "SCAN ENABLE $stepped leaves stepped up against a target of $scan_enable_leaf_slew_target ps on the placed estimate"

  # A faster leaf brings scan_en to its flops sooner, so the delay stage at
  # the root grows again if hold from the pin falls below its target.
  set before [enable_hold_slack]
  set added 0
  while {[enable_hold_slack] < $scan_enable_hold_target && $added < $scan_enable_delay_max} {
    foreach inst [$block getInsts] {
      if {[string match scan_en_d* [$inst getName]]} {
        $inst setDoNotTouch 0
      }
    }
    insert_buffer -net [get_nets [$enable_root getName]] -buffer_cell $scan_enable_delay_cell -location $pin_location \
      -buffer_name scan_en_delay -net_name scan_en_delay
    foreach inst [$block getInsts] {
      if {[string match scan_en_d* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    foreach net [$block getNets] {
      if {[string match scan_en_d* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
    estimate_parasitics -placement
    incr added
  }
  if {$added > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "SCAN ENABLE worst hold from scan_en at FF %.1f ps after the leaves, %.1f ps after %d more %s, against %.1f ps" \
          $before [enable_hold_slack] $added $scan_enable_delay_cell $scan_enable_hold_target]
}

# SAVE
# The shift-mode pass that follows writes the stage's database and DEF.
write_db $build_dir/cts_func.odb

# REPORTS
estimate_parasitics -placement
report_cts -out_file $build_dir/cts_tree.rpt
stage_report cts_func
if {$power} {
  macro_gate_report cts_func SS
}
