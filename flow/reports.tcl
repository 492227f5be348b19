# Figures of one stage at each timing corner, written to STAGE.rpt beside
# its database. One line per corner goes to the log as well, for make.
proc stage_report {stage} {
  set report $::build_dir/$stage.rpt
  file delete $report
  foreach timing_corner $::timing_corners {
    set line [format "STAGE %-6s %s setup %7.1f ps tns %9.1f ps hold %7.1f ps tns %8.1f ps" $stage $timing_corner \
                [worst_slack -max -corner $timing_corner] [total_negative_slack -max -corner $timing_corner] \
                [worst_slack -min -corner $timing_corner] [total_negative_slack -min -corner $timing_corner]]
    puts $line
    set out [open $report a]
    puts $out $line
    close $out
  }
  tee -file $report -append {report_design_area}
  tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout}
  foreach timing_corner $::timing_corners {
    tee -file $report -append [list report_clock_skew -corner $timing_corner -digits 1]
  }
  tee -file $report -append {report_checks -path_delay max -group_path_count 5 -format end}
  tee -file $report -append {report_checks -path_delay min -group_path_count 5 -format end}
  tee -file $report -append {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
  tee -file $report -append {report_checks -path_delay min -fields {slew cap fanout} -digits 1}
}

# Markers in a report of the router's checker.
proc violation_count {report} {
  set count 0
  set in [open $report]
  foreach line [split [read $in] \n] {
    if {[string match "violation type*" $line]} {
      incr count
    }
  }
  close $in
  return $count
}

# Parasitics of a routed layout for its figures, in NAME.spef. Extraction
# refuses a layout with shorts, so the router's checker runs first, and a
# layout that fails it is timed on placement estimates instead.
proc routed_parasitics {name} {
  drt::check_drc -output_file $::build_dir/${name}_drc.rpt
  set violations [violation_count $::build_dir/${name}_drc.rpt]
  puts "STAGE $name router check violations $violations"
  if {$violations > 0} {
    puts "STAGE $name figures from placement estimates, since the checker found violations"
    estimate_parasitics -placement
    return $violations
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  read_spef $::build_dir/$name.spef
  return 0
}
