source flow/settings.tcl
source $::env(LAYOUT_TOOL_TCL)
source flow/reports.tcl
source flow/ports.tcl

# DESIGN
read_db $build_dir/cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# Over the macro row M6 is the only horizontal layer, and the pass-through
# bus, the SLC input and the pins of B1 all cross the row's east end on it,
# while M5 and M7 carry every climb from the row to the band. The platform's
# flat reserve of 25% overflowed M6 over B1 and the east column (913 of 1671
# overflowed edges), so those three layers keep most of their tracks. M2 to
# M4 keep the reserve that pin access needs.
set layer_adjustments {M2 0.25 M3 0.15 M4 0.15 M5 0.10 M6 0.0 M7 0.05}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Repair runs inside an incremental session, so that the routes of every
# net it touches, and of every cell that legalization moves, are redone.
# Slew and load keep a margin for what detailed routing adds over the
# global routes, since the slowest nets sit close to the library limits.
set hold_margin 10
set slew_margin 10
set cap_margin 10
estimate_parasitics -global_routing
puts "ROUTE global route before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports BUFx2_ASAP7_75t_R
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt
check_placement
estimate_parasitics -global_routing
puts "ROUTE global route after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ANTENNAS
# The platform's LEF has no antenna rules and no diode cell, so there is
# nothing to repair. A violation can only come from a changed LEF, and it
# stops the stage.
check_antennas -report_file $build_dir/route_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
  error "[ant::antenna_violation_count] antenna violations, see $build_dir/route_antennas.rpt"
}

# DETAILED ROUTE
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
set route_options [list -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
                     -top_routing_layer $top_layer -verbose 1]
detailed_route {*}$route_options

# A second call goes on from the first one's wires and can clear the last
# few markers, which gather in the mouth of channel 1 where the APB pins
# enter 0.096 um apart.
if {[violation_count $build_dir/route_drc.rpt] > 0} {
  detailed_route {*}$route_options
}
set violations [violation_count $build_dir/route_drc.rpt]

# SAVE
write_db $build_dir/route.odb
write_def $build_dir/route.def

# REPORTS
# Extraction comes after the database is written, since it drops the
# router's patches.
puts "STAGE route router violations $violations"
routed_parasitics route
stage_report route
tee -file $build_dir/route.rpt -append {report_wire_length -summary}
