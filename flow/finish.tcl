source flow/settings.tcl
source flow/reports.tcl
source flow/fill.tcl

# DESIGN
read_db $build_dir/route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# CLOCK BALANCE
# The flavours that the balance chose for the tree's cells on the extracted
# routed tree. They keep footprint and pins, so no wire changes.
source $build_dir/clock_balance.tcl

# FILL
fill_rows

# SAVE
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/final.v

# REPORTS
# Extraction comes after the database is written, since it drops the
# router's patches.
routed_parasitics final
stage_report final
