source flow/settings.tcl
source flow/reports.tcl

# DESIGN
# Scan shift times clk and pclk together, in phase, so the crossings
# between them get hold checks that the functional mode leaves out. This
# pass repairs them in a session of its own, since the two modes can't
# share one set of constraints.
read_db $build_dir/cts_func.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# HOLD IN SHIFT
# The margin is that of the functional repair. The ECO stage repairs this
# mode again on the routed layout.
set shift_hold_margin 10
estimate_parasitics -placement
puts "CTS shift mode before repair"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement

# SAVE
write_db $build_dir/cts.odb
write_def $build_dir/cts.def

# REPORTS
estimate_parasitics -placement
stage_report cts_shift
