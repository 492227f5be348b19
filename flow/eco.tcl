source flow/settings.tcl
source $::env(LAYOUT_TOOL_TCL)
source flow/reports.tcl
source flow/fill.tcl
source flow/ports.tcl

# DESIGN
# One round for each mode, since the two can't share one set of
# constraints: the functional round repairs slew, load, setup and hold, and
# the shift round hold alone, where clk and pclk are timed together.
set mode $::env(ECO_MODE)
set mode_sdc [dict create func $func_sdc shift $shift_sdc]
if {![dict exists $mode_sdc $mode]} {
  error "ECO_MODE must be one of [dict keys $mode_sdc], not $mode"
}
if {[info exists ::env(ECO_DIR)]} {
  set build_dir $::env(ECO_DIR)
}
read_db $build_dir/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# RELEASED CELLS
# An ECO on a released layout names the cells that it must keep as they
# are. Those cells and every net between them are left alone, so repair
# works only on the paths through the change, adding cells and resizing
# its own.
if {[info exists ::env(ECO_KEEP)]} {
  set in [open $::env(ECO_KEEP)]
  set kept_cells [dict create]
  foreach name [split [string trim [read $in]] \n] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "released cell $name is missing from the layout"
    }
    $inst setDoNotTouch 1
    dict set kept_cells $name 1
  }
  close $in
  set kept_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set released 1
    foreach iterm [$net getITerms] {
      if {![dict exists $kept_cells [[$iterm getInst] getName]]} {
        set released 0
        break
      }
    }
    if {$released} {
      $net setDoNotTouch 1
      incr kept_nets
    }
  }
  puts "ECO $mode keeps [dict size $kept_cells] released cells and $kept_nets nets between them as they are"
}

# PARASITICS
# The layout is extracted here, in every build, so that the repair does not
# depend on what ran before. Our own extraction reads a few ps apart from
# sign-off's, so hold keeps a small margin.
routed_parasitics eco_${mode}_before
set hold_margin 5
stage_report eco_${mode}_before

# SNAPSHOT
# Each net is known by its pins, with their cells and places, so that the
# nets that the repair touches can be found afterwards.
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  lsort $pins
}
set before [dict create]
set routed [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_signature $net]
  if {[$net getWire] ne "NULL"} {
    dict set routed [$net getName] 1
  }
}
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Fill comes out first, so that new and resized cells find room. Cells
# that the repair leaves alone are locked while the others are legalized.
remove_fillers
global_route -start_incremental
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports BUFx2_ASAP7_75t_R
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} continue
  if {[dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The wires of every net whose pins changed or moved are taken out, and
# the incremental route lays new guides for them. Repair takes out the
# wires of some nets that it changed in other ways, and those are routed
# again as well.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set same [expr {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]}]
  set unwired [expr {[dict exists $routed $name] && [$net getWire] eq "NULL"}]
  if {$same && !$unwired} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
global_route -end_incremental -congestion_report_file $build_dir/eco_${mode}_congestion.rpt
puts "ECO $mode $touched nets to route again"

# ROUTE AND FILL
if {$touched > 0} {
  check_antennas -report_file $build_dir/eco_${mode}_antennas.rpt
  if {[ant::antenna_violation_count] > 0} {
    error "[ant::antenna_violation_count] antenna violations, see $build_dir/eco_${mode}_antennas.rpt"
  }
  set bottom_layer [lindex [split $signal_layers -] 0]
  set top_layer [lindex [split $signal_layers -] 1]
  set route_options [list -output_drc $build_dir/eco_${mode}_drc.rpt -bottom_routing_layer $bottom_layer \
                       -top_routing_layer $top_layer -verbose 1]
  detailed_route {*}$route_options
  if {[violation_count $build_dir/eco_${mode}_drc.rpt] > 0} {
    detailed_route {*}$route_options
  }

  # A round that the router can't close is dropped, and the layout from
  # before it stands, since that one was clean.
  set violations [violation_count $build_dir/eco_${mode}_drc.rpt]
  if {$violations > 0} {
    puts "STAGE eco_$mode dropped: the router left $violations violations, final.* stay as they were"
    exit 0
  }
}
fill_rows

# SAVE
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/final.v

# REPORTS
routed_parasitics eco_$mode
stage_report eco_$mode
