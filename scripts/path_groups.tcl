source flow/settings.tcl
source flow/libraries.tcl

# Arguments come from the environment: the layout, and the report to write.
set layout_file $::env(GROUPS_DB)
set report_file $::env(GROUPS_REPORT)
set path_limit [expr {[info exists ::env(GROUPS_PATHS)] ? $::env(GROUPS_PATHS) : 5000}]
foreach needed [list $layout_file $func_sdc] {
  if {![file readable $needed]} {
    error "cannot report: $needed is missing"
  }
}

# DESIGN
# A layout timed on its own parasitics has its tree, so the port budgets
# count from the reference pin that the constraints find on it.
read_db $layout_file
if {[info exists ::env(GROUPS_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $func_sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(GROUPS_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(GROUPS_SPEF)
} else {
  estimate_parasitics -placement
}

# The SRAMs have typical views only. GROUPS_SRAM_DERATE replaces their late
# derate of 10% with another, for their delays and checks alike.
if {[info exists ::env(GROUPS_SRAM_DERATE)]} {
  set late $::env(GROUPS_SRAM_DERATE)
  set srams [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
  set_timing_derate -early [expr {2.0 - $late}] -cell_delay $srams
  set_timing_derate -late $late -cell_delay $srams
  set_timing_derate -early $late -cell_check $srams
  set_timing_derate -late $late -cell_check $srams
}

# ENDPOINTS BY REGISTER
# A register's bits and the copies of a unit share one name once the
# indices are taken out, and the SRAM pins are grouped by macro master.
proc endpoint_group {pin} {
  set name [get_full_name $pin]
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master]} {
    return "$master [lindex [split $name /] end]"
  }
  regsub -all {\\?\[[0-9]+\\?\]} $name {[]} name
  regsub {\$_[A-Z0-9_]+_/[A-Z]+$} $name {} name
  regsub {/[A-Z]+$} $name {} name
  return $name
}

set groups [dict create]
set paths [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 -slack_max 30]
foreach path $paths {
  set group [endpoint_group [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $groups $group]} {
    dict set groups $group [list $slack 0 0]
  }
  lassign [dict get $groups $group] worst failing count
  if {$slack < $worst} { set worst $slack }
  if {$slack < 0} { incr failing }
  dict set groups $group [list $worst $failing [incr count]]
}

# SRAM PATHS
set macros [get_cells -filter "ref_name =~ fakeram*"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]

# REPORT
set out [open $report_file w]
puts $out [format "GROUPS %s%s, worst slack %.1f ps, %d endpoints under 30 ps" $layout_file \
             [expr {[info exists late] ? ", SRAM late derate $late" : ""}] [worst_slack -max] [llength $paths]]
puts $out [format "%-70s %9s %8s %8s" group worst_ps failing under_30]
foreach entry [lsort -real -index 1 [lmap {group figures} $groups {list $group {*}$figures}]] {
  lassign $entry group worst failing count
  puts $out [format "%-70s %9.1f %8d %8d" $group $worst $failing $count]
}
set reads [lindex [find_timing_paths -path_delay max -from $macro_outputs] 0]
if {$reads ne ""} {
  puts $out [format "SRAM reads, worst slack %.1f ps to %s" [expr {[get_property $reads slack]}] \
               [get_full_name [get_property $reads endpoint]]]
}
set writes [lindex [find_timing_paths -path_delay max -to $macro_inputs] 0]
if {$writes ne ""} {
  puts $out [format "SRAM inputs, worst slack %.1f ps at %s" [get_property $writes slack] \
               [get_full_name [get_property $writes endpoint]]]
}
close $out
puts "GROUPS written to $report_file"
