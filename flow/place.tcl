source flow/settings.tcl
source flow/libraries.tcl

# DESIGN
read_db $build_dir/floorplan.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# SCAN CHAINS
# The base stitches its chains by the places of a first, wire-length
# driven placement and writes the scan-inserted netlist, which the strip
# reads in turn.
# With the spare pool, the spares are created in the base, placed on each
# revision's grid and fixed after the first placement, and the base's chains
# take the spare flops in.
if {$variant eq "base"} {
  global_placement -density $place_density -random_seed $place_seed
  if {$spares} {
    source flow/spares.tcl
  }
  source flow/scan_stitch.tcl
  write_verilog -remove_cells [list $tap_cell] $scan_netlist
  global_placement -timing_driven -virtual_cts -incremental -density $place_density -random_seed $place_seed
} else {
  global_placement -timing_driven -virtual_cts -density $place_density -random_seed $place_seed
  if {$spares} {
    source flow/spares.tcl
    global_placement -timing_driven -virtual_cts -incremental -density $place_density -random_seed $place_seed
  }
}

# REPAIR AND LEGALIZE
# The scan enable is held by case analysis in functional mode, and is
# buffered all the same so that it reaches every scan flop in shift.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# SAVE
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/place.v

# REPORTS
source scripts/floorplan_figures.tcl
source $sizing_file
set report $build_dir/place.rpt
file delete $report
estimate_parasitics -placement
tee -file $report -append {report_design_area}
tee -file $report -append [list report_region_figures $sizing(row_top)]
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -format end}
tee -file $report -append {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
