source flow/settings.tcl

# DESIGN
# A placed database is timed on the placement's estimate, a routed layout
# (final.def) on its extraction, passed through a SPEF file as sign-off's is.
# TREE_PARASITICS=placement takes the estimate for a DEF too.
set layout_file $::env(TREE_DESIGN)
if {[file extension $layout_file] eq ".def"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $layout_file
} else {
  read_db $layout_file
}
source flow/corners.tcl
# Both sign-off modes hold scan_en by case analysis. The layout flow's
# functional constraints with the enable left free time its paths for hold,
# launched from the core clock as the tester drives it.
set ::clock_tree_built 1
set ::env(MLD_SCAN_ENABLE_FREE) 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set estimate [expr {[info exists ::env(TREE_PARASITICS)] && $::env(TREE_PARASITICS) eq "placement"}]
if {[file extension $layout_file] eq ".def" && !$estimate} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file [file rootname $::env(TREE_REPORT)].spef
  write_spef $spef_file
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# TREE
# Buffers and inverters from the port down to the scan-enable pins, by
# level. Every other load ends the walk.
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
set tree_cells {}
set loads 0
set levels {}
while {[llength $nets] > 0} {
  set next {}
  set stage_cells 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set outputs {}
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend outputs [$term getNet]
        }
      }
      if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]] && [llength $outputs] == 1} {
        lappend tree_cells $inst
        lappend next [lindex $outputs 0]
        incr stage_cells
      } else {
        incr loads
      }
    }
  }
  if {$stage_cells > 0} {
    incr level
    lappend levels $stage_cells
  }
  set nets $next
}
set cell_names {}
foreach inst $tree_cells {
  dict incr cell_names [[$inst getMaster] getName]
}
set report [open $::env(TREE_REPORT) w]
proc result {line} {
  puts $line
  puts $::report $line
}
result [format "TREE levels %d, %d cells (%s a level), %d loads" $level [llength $tree_cells] [join $levels /] $loads]
result "TREE cells [lsort -stride 2 -index 1 -integer -decreasing $cell_names]"

# LATENCY AND HOLD
# The scan-enable pins of the flops and clock gates are the endpoints: their
# arrival is the tree's latency, and the capture clock's delay the clock
# tree's insertion.
foreach timing_corner $timing_corners {
  set arrivals {}
  set insertions {}
  set slacks {}
  foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay min -corner $timing_corner \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend arrivals [$path_end data_arrival_time]
    lappend insertions [$path_end target_clk_delay]
    lappend slacks [$path_end slack]
  }
  if {[llength $arrivals] == 0} {
    error "no paths from scan_en at $timing_corner"
  }
  set unit 1e-12
  set hold($timing_corner) [expr {[tcl::mathfunc::min {*}$slacks] / $unit}]
  result [format "TREE %s: %d endpoints, latency %.1f to %.1f ps, clock insertion %.1f to %.1f ps, hold slack from %.1f ps" \
          $timing_corner [llength $arrivals] \
          [expr {[tcl::mathfunc::min {*}$arrivals] / $unit}] [expr {[tcl::mathfunc::max {*}$arrivals] / $unit}] \
          [expr {[tcl::mathfunc::min {*}$insertions] / $unit}] [expr {[tcl::mathfunc::max {*}$insertions] / $unit}] \
          [expr {[tcl::mathfunc::min {*}$slacks] / $unit}]]
}

# SLEW
# At every input that the tree drives, its cells' and the scan-enable pins.
set worst_slew 0.0
set worst_pin ""
foreach inst $tree_cells {
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
result [format "TREE worst slew %.1f ps at %s" $worst_slew $worst_pin]

# VERDICT
set failed 0
if {$hold(FF) < 0} {
  result [format "FAIL hold from scan_en at FF %.1f ps" $hold(FF)]
  set failed 1
}
if {$worst_slew > $scan_enable_slew_max} {
  result [format "FAIL scan_en slew %.1f ps, above %.1f ps" $worst_slew $scan_enable_slew_max]
  set failed 1
}
if {!$failed} {
  result [format "PASS scan_en tree: hold %.1f ps at FF, slew at most %.1f ps of %.1f" $hold(FF) $worst_slew $scan_enable_slew_max]
}
close $report
exit $failed
