source flow/settings.tcl
source $::env(LAYOUT_TOOL_TCL)
source flow/reports.tcl
source flow/fill.tcl

# DESIGN
# The released layout of the revision, timed on its own extraction, and
# the gate list of the cone that the ECO adds.
set released_dir $build_dir
set build_dir $build_root/eco/$variant
file mkdir $build_dir
set cone_netlist $build_root/eco/saturation_cone.v

read_db $released_dir/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
routed_parasitics eco_saturation_before
stage_report eco_saturation_before

# SNAPSHOT
# Each net is known by its pins, so that the nets whose pins change can be
# found afterwards, and each released cell by its master and place.
set db [ord::get_db]
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  lsort $pins
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_signature $net]
}
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# FLOPS THAT THE CONE READS
# Every register keeps its value on QN, so the cone takes inverted inputs.
proc flop {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name in the released layout"
  }
  return $inst
}
proc flop_output {name} {
  set net [[[flop $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $name has no output net"
  }
  return $net
}

set cone_inputs [dict create]
for {set bit 0} {$bit < 76} {incr bit} {
  set lane [expr {$bit / 38}]
  dict set cone_inputs total_n\[$bit\] \
    [flop_output "u_resample.u_lane\[$lane\].u_unit.total\[[expr {$bit % 38}]\]\$_DFF_P_"]
}
for {set bit 0} {$bit < 5} {incr bit} {
  dict set cone_inputs shift_n\[$bit\] [flop_output "u_resample.round_tag\[[expr {$bit + 2}]\]\$_DFF_P_"]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set cone_inputs round_lanes_n\[$bit\] [flop_output "u_resample.round_lanes\[$bit\]\$_SDFF_PP0_"]
}
dict set cone_inputs rst [flop_output "u_rst_sync.stage2\$_DFF_P_"]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set cone_inputs state_n\[$bit\] [flop_output "u_regs.state\[$bit\]\$_SDFFE_PP0P_"]
}
for {set bit 2} {$bit < 12} {incr bit} {
  dict set cone_inputs req_addr_n\[$bit\] [flop_output "u_apb.req_addr\[$bit\]\$_DFFE_PP_"]
}
dict set cone_inputs req_write_n [flop_output "u_apb.req_write\$_DFFE_PP_"]
dict set cone_inputs req_wdata_n [flop_output "u_apb.req_wdata\[4\]\$_DFFE_PP_"]

# NEW FLOPS
# Each takes the clock leaf and scan enable of a neighbour in its unit, and
# enters that neighbour's chain just ahead of it.
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
# A new name keeps the escaped brackets of the released names, since a
# reader of the DEF would take a bare [4] for a bus bit.
set new_flops {
  u_resample.err_saturation$_SDFF_PP0_ u_resample.round_lanes[0]$_SDFF_PP0_ saturation_n saturation_next
  {u_regs.errors\[4\]$_SDFF_PP0_} u_regs.errors[3]$_SDFF_PP0_ error_n error_next
}
set added {}
set anchored {}
foreach {name neighbour output next} $new_flops {
  set next_to [flop $neighbour]
  set inst [odb::dbInst_create $block $flop_master $name]
  lappend added $inst
  lappend anchored $inst
  set q [odb::dbNet_create $block eco_saturation_$output]
  [$inst findITerm QN] connect $q
  dict set cone_inputs $output $q
  set d [odb::dbNet_create $block eco_saturation_$next]
  [$inst findITerm D] connect $d
  dict set cone_inputs $next $d
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$next_to findITerm $pin] getNet]
  }
  set scan_in [$next_to findITerm SI]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $chain_net
  $scan_in connect $q
  $inst setLocation {*}[$next_to getLocation]
  puts "ECO flop $name clock [[[$inst findITerm CLK] getNet] getName] scan ahead of $neighbour"
}

# READ DATA
# The cone's read term is ORed into the next state of bit 4 of the read
# register, whose other terms are all 0 while ERRORS is read.
set read_flop [flop "u_regs.ack_rdata\[4\]\$_SDFFE_PP0P_"]
set read_d [$read_flop findITerm D]
set read_old [$read_d getNet]
set read_or [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_R] eco_saturation_read_or]
lappend added $read_or
set read_new [odb::dbNet_create $block eco_saturation_read_next]
$read_d disconnect
$read_d connect $read_new
[$read_or findITerm Y] connect $read_new
[$read_or findITerm A] connect $read_old
set read_term [odb::dbNet_create $block eco_saturation_read_error]
[$read_or findITerm B] connect $read_term
dict set cone_inputs read_error $read_term
$read_or setLocation {*}[$read_flop getLocation]

# CONE CELLS
# Cells and internal nets of the gate list get a prefix, so that they stand
# apart from the released netlist's names.
set in [open $cone_netlist]
set text [read $in]
close $in
set cone_cells [regexp -all -inline {(\S+_ASAP7_75t_\S+)\s+(\S+)\s*\(([^;]*)\);} $text]
set cone_nets [dict create]

# A released net that the cone reads at more than one pin gets a buffer
# beside its driver, so that it takes one pin and little wire more, and
# the released paths through it keep their timing.
set isolation_cell [$db findMaster BUFx2_ASAP7_75t_R]
set cone_reads [dict create]
foreach {match master_name inst_name pins} $cone_cells {
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    dict incr cone_reads [string trim $net]
  }
}
set isolated 0
foreach {name net} $cone_inputs {
  if {![dict exists $cone_reads $name] || [dict get $cone_reads $name] < 2} continue
  if {![dict exists $before [$net getName]]} continue
  set buffer [odb::dbInst_create $block $isolation_cell "eco_saturation_isolation$isolated"]
  lappend added $buffer
  lappend anchored $buffer
  set tap [odb::dbNet_create $block "eco_saturation_tap$isolated"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap
  dict set cone_inputs $name $tap
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $buffer setLocation {*}[[$iterm getInst] getLocation]
    }
  }
  incr isolated
}
puts "ECO $isolated released nets buffered for the cone"
set cone_used [dict create]
proc cone_net {name} {
  dict set ::cone_used $name 1
  if {[dict exists $::cone_inputs $name]} {
    return [dict get $::cone_inputs $name]
  }
  if {![dict exists $::cone_nets $name]} {
    dict set ::cone_nets $name [odb::dbNet_create $::block "eco_saturation_net[string map {_ {}} $name]"]
  }
  dict get $::cone_nets $name
}
set cells 0
foreach {match master_name inst_name pins} $cone_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "cone cell $inst_name: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master "eco_saturation_cell[string map {_ {}} $inst_name]"]
  lappend added $inst
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    [$inst findITerm $pin] connect [cone_net [string trim $net]]
  }
  incr cells
}
if {$cells == 0} {
  error "no cells read from $cone_netlist"
}
foreach name [dict keys $cone_inputs] {
  if {![dict exists $cone_used $name]} {
    error "cone port $name is not in $cone_netlist"
  }
}
puts "ECO cone $cells cells from $cone_netlist, [llength $added] cells added in all"

# PLACEMENT
# Each new cell starts at the mean place of the cells it connects to, taken
# over several passes so that the cone's inner cells settle between its
# ends. Fill comes out, the released cells are locked, and legalization
# puts the new cells in the nearest free sites.
global_connect
proc neighbour_mean {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[$net getITermCount] > 60} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
      lassign [$cell getLocation] cell_x cell_y
      incr x $cell_x
      incr y $cell_y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}
set placed $released
foreach inst $anchored {
  dict set placed [$inst getName] 1
}
for {set pass 0} {$pass < 200} {incr pass} {
  foreach inst $added {
    if {$inst in $anchored} continue
    set mean [neighbour_mean $inst $placed]
    if {$mean eq ""} continue
    $inst setLocation {*}$mean
    dict set placed [$inst getName] 1
  }
}
set intended [dict create]
foreach inst $added {
  $inst setPlacementStatus PLACED
  dict set intended [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]
      && [dict get $released $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "$moved released cells moved or changed"
}
set displacement 0
foreach inst $added {
  lassign [dict get $intended [$inst getName]] x y
  lassign [$inst getLocation] inst_x inst_y
  set distance [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / 1000.0}]
  if {$distance > 10} {
    puts [format "ECO %s legalized %.1f um from (%.1f, %.1f)" [$inst getName] $distance [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  set displacement [expr {max($displacement, $distance)}]
}
puts [format "ECO placed %d cells, no released cell moved, each within %.1f um of its intended place" \
        [llength $added] $displacement]

# ROUTING
# Only nets whose pins changed lose their wires and are routed again.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
global_route -end_incremental -congestion_report_file $build_dir/eco_saturation_congestion.rpt
puts "ECO $touched nets to route"

check_antennas -report_file $build_dir/eco_saturation_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
  error "[ant::antenna_violation_count] antenna violations, see $build_dir/eco_saturation_antennas.rpt"
}
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
set route_options [list -output_drc $build_dir/eco_saturation_drc.rpt -bottom_routing_layer $bottom_layer \
                     -top_routing_layer $top_layer -verbose 1]
detailed_route {*}$route_options
if {[violation_count $build_dir/eco_saturation_drc.rpt] > 0} {
  detailed_route {*}$route_options
}
set violations [violation_count $build_dir/eco_saturation_drc.rpt]
if {$violations > 0} {
  error "the router left $violations violations, see $build_dir/eco_saturation_drc.rpt"
}
fill_rows

# SAVE
# The repair rounds that follow take the released cells as they are.
set out [open $build_dir/released_cells.txt w]
foreach name [lsort [dict keys $released]] {
  if {[lindex [dict get $released $name] 0] ni $fill_cells} {
    puts $out $name
  }
}
close $out
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/final.v

# REPORTS
routed_parasitics eco_saturation
stage_report eco_saturation
