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

# Early (or late) arrival of clk's rising edge at a pin, in ps, or --- if none.
proc clock_arrival {pin corner {which early}} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 1 $pin
  set text [sta::redirect_string_end]
  set early ---
  set late ---
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [set $which]
}

# Each macro that a gate clocks: the setup slack of the gate's enable, and
# the arrival and slew of the clock at the macro's pin, at one corner.
proc macro_gate_report {stage corner} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate ""
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      set cell [[$driver getMaster] getName]
      if {[string match ICG* $cell]} {
        set gate $driver
        break
      }
      if {![string match BUF* $cell]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$gate eq ""} continue
    set enable [get_pins [$gate getName]/ENA]
    set slack Inf
    foreach path [find_timing_paths -to $enable -path_delay max -corner $corner -group_path_count 1] {
      set slack [expr {[$path slack] * 1e12}]
    }
    set pin [get_pins [$inst getName]/clk]
    set arrival [clock_arrival $pin $corner]
    lappend lines [format "%s %s gate %s enable slack %.1f ps, clock at the macro %s ps, slew %.1f ps at %s" $stage \
                     [$inst getName] [$gate getName] $slack $arrival [get_property $pin slew_max] $corner]
  }
  set out [open $::build_dir/${stage}_macro_gates.rpt w]
  puts $out [join $lines \n]
  close $out
  foreach line $lines {
    puts "GATE $line"
  }
}
