source flow/settings.tcl
source flow/reports.tcl
source flow/fill.tcl

# DESIGN
# The changed layout as the splice wrote it: release 1.3's DEF with the
# changed nets' new wires and every other net as it was. The timing views
# come with the corners below.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/final.def
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# SAVE
write_db $build_dir/final.odb
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/final.v

# REPORTS
routed_parasitics final
stage_report final
