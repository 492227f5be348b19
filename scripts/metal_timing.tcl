source flow/settings.tcl
source flow/fill.tcl

# DESIGN
# Release 1.3.1's finished layout at one corner in one mode, in a session of
# its own, since with several corners loaded a corner can take another's
# delays.
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set mode_sdc [dict create func $func_sdc shift $shift_sdc]
if {![dict exists $mode_sdc $mode]} {
  error "TIMING_MODE must be one of [dict keys $mode_sdc], not $mode"
}
read_db $build_dir/final.odb
define_corners $corner
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
}
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/timing_${mode}_$corner.spef
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]

# NEW PATHS
# Every path into a pin that the change moved or into the mask's flop, and
# every path from the mask's flop. The rest of the design is sign-off's.
set block [ord::get_db_block]
set in [open $build_dir/edits.txt]
set pins {}
foreach line [split [string trim [read $in]] \n] {
  lassign $line verb name pin net
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  if {[$iterm isInputSignal]} {
    lappend pins [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "lib_pin_name == $pin"]
  }
}
close $in
set in [open $build_dir/binding.txt]
foreach line [split [string trim [read $in]] \n] {
  lassign $line role name
  if {$role eq "mask"} {
    set flop [get_cells $name]
  }
}
close $in

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set failed 0
foreach {what selection} [list "into the change's pins" [list -through [concat {*}$pins]] \
                            "from the mask's flop" [list -from $flop] \
                            "into the mask's flop" [list -to [get_pins -of_objects $flop -filter "direction == input"]]] {
  set setup [worst -path_delay max {*}$selection]
  set hold [worst -path_delay min {*}$selection]
  puts [format "TIMING %s %s %-24s setup %8s ps  hold %8s ps" $corner $mode $what $setup $hold]
  foreach slack [list $setup $hold] {
    if {$slack ne "none" && $slack < 0} {
      set failed 1
    }
  }
}
report_checks -path_delay min -through [concat {*}$pins] -format full_clock_expanded -digits 1
report_checks -path_delay max -through [concat {*}$pins] -format full_clock_expanded -digits 1
if {$failed} {
  puts "TIMING $corner $mode FAIL: a path misses"
  exit 1
}
puts "TIMING $corner $mode PASS"
