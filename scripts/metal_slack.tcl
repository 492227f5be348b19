source flow/settings.tcl

# DESIGN
# Release 1.3's finished layout of the revision, from its checked DEF,
# extracted here. The extraction goes through a SPEF file, as in every
# stage's report.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $start_dir/final.def
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/start.spef
read_spef $build_dir/start.spef

# SLACK
# The worst setup slack through each candidate split net, at its driver.
set in [open $::env(SLACK_PINS)]
set out [open $::env(SLACK_OUT) w]
foreach line [split [string trim [read $in]] \n] {
  lassign $line signal net driver pin
  set slack [get_property [get_pins $driver/$pin] slack_max]
  puts $out [format "SLACK %s %.1f" $net $slack]
  puts [format "SLACK %s %s at %s/%s: %.1f ps" $signal $net $driver $pin $slack]
}
close $in
close $out
