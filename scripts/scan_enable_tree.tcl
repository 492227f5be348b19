source flow/settings.tcl

# DESIGN
# A placed database is timed on the placement's estimate, a routed layout
# (final.def) on its extraction, passed through a SPEF file as sign-off's is.
# TREE_PARASITICS=placement takes the estimate for a DEF too.
set layout_file $::env(TREE_DESIGN)
set session [expr {[info exists ::env(TREE_CHECK)] ? $::env(TREE_CHECK) : "hold"}]
if {$session ni {hold setup}} {
  error "TREE_CHECK must be hold or setup, not $session"
}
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

# CONSTRAINTS
# Both sign-off modes hold scan_en by case analysis, so its own paths are
# timed here. The tester drives it from the clocks' source edges, which is
# a launch at 0 ps at the pin with no clock latency, on each clock, since
# it reaches flops of both. Hold is timed with the functional constraints
# that leave the enable free, setup in scan shift at 10 ns with the shift
# constraints' input delay of 40%.
set ::clock_tree_built 1
if {$session eq "hold"} {
  set ::env(MLD_SCAN_ENABLE_FREE) 1
  read_sdc $func_sdc
  set_input_delay 0 -min -clock [get_clocks clk] [get_ports scan_en]
  set_input_delay 0 -min -clock [get_clocks pclk] -add_delay [get_ports scan_en]
} else {
  read_sdc $shift_sdc
  unset_case_analysis [get_ports scan_en]
  set shift_input_delay [expr {0.4 * [get_property [get_clocks clk] period]}]
  set_input_delay $shift_input_delay -max -clock [get_clocks clk] [get_ports scan_en]
  set_input_delay $shift_input_delay -max -clock [get_clocks pclk] -add_delay [get_ports scan_en]
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set estimate [expr {[info exists ::env(TREE_PARASITICS)] && $::env(TREE_PARASITICS) eq "placement"}]
if {[file extension $layout_file] eq ".def" && !$estimate} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file [file rootname $::env(TREE_REPORT)]-$session.spef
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
set tree_area 0.0
set dbu [$block getDefUnits]
foreach inst $tree_cells {
  dict incr cell_names [[$inst getMaster] getName]
  set tree_area [expr {$tree_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
}
set report [open $::env(TREE_REPORT)-$session.rpt w]
proc result {line} {
  puts $line
  puts $::report $line
}
set failed 0
proc failure {line} {
  result "FAIL $line"
  set ::failed 1
}

# PATHS
# Every load is an endpoint: the scan-enable pins of the flops and the test
# enables of the clock gates. Each endpoint's worst path counts.
set unit 1e-12
proc endpoint_figures {delay_type timing_corner} {
  set figures {}
  foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay $delay_type -corner $timing_corner \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [[$path_end path] pin]]
    set values [list [expr {[$path_end data_arrival_time] / $::unit}] [expr {[$path_end target_clk_delay] / $::unit}] \
                  [expr {[$path_end slack] / $::unit}]]
    if {![dict exists $figures $pin] || [lindex $values 2] < [lindex [dict get $figures $pin] 2]} {
      dict set figures $pin $values
    }
  }
  return $figures
}

proc check_endpoints {figures timing_corner} {
  if {[dict size $figures] != $::loads} {
    failure "$timing_corner: [dict size $figures] of $::loads loads of the tree are timed from scan_en"
  }
}

if {$session eq "hold"} {
  result [format "TREE levels %d, %d cells of %.1f um2 (%s a level), %d loads" $level [llength $tree_cells] $tree_area \
            [join $levels /] $loads]
  result "TREE cells [lsort -stride 2 -index 1 -integer -decreasing $cell_names]"

  # Latency and hold, from a launch at 0 ps at the pin: an endpoint's
  # arrival is the tree's latency to it, and its capture clock's delay the
  # clock tree's insertion there.
  foreach timing_corner $timing_corners {
    set figures [endpoint_figures min $timing_corner]
    check_endpoints $figures $timing_corner
    if {[dict size $figures] == 0} {
      error "no paths from scan_en at $timing_corner"
    }
    set arrivals [lmap values [dict values $figures] {lindex $values 0}]
    set insertions [lmap values [dict values $figures] {lindex $values 1}]
    set slacks [lmap values [dict values $figures] {lindex $values 2}]
    set hold($timing_corner) [tcl::mathfunc::min {*}$slacks]
    result [format "TREE %s: %d endpoints, launch at 0 ps, latency %.1f to %.1f ps, clock insertion %.1f to %.1f ps,\
                    hold slack from %.1f ps" $timing_corner [dict size $figures] \
              [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
              [tcl::mathfunc::min {*}$insertions] [tcl::mathfunc::max {*}$insertions] $hold($timing_corner)]
  }
  if {$hold(FF) < 0} {
    failure [format "hold from scan_en at FF %.1f ps" $hold(FF)]
  }

  # Slew at every input that the tree drives, its cells' and the loads.
  # TREE_SLEW_AT=loads judges the scan-enable pins alone, so that a planted
  # fault in the leaves is seen on a placed tree whose upper nets the
  # estimate reads long.
  set loads_only [expr {[info exists ::env(TREE_SLEW_AT)] && $::env(TREE_SLEW_AT) eq "loads"}]
  set worst_slew 0.0
  set worst_pin ""
  foreach inst $tree_cells {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$loads_only && [lsearch -exact $tree_cells [$iterm getInst]] >= 0} continue
      set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  result [format "TREE worst slew %.1f ps at %s%s" $worst_slew $worst_pin \
            [expr {$loads_only ? ", at the scan-enable pins only" : ""}]]
  if {$worst_slew > $scan_enable_slew_max} {
    failure [format "scan_en slew %.1f ps, above %.1f ps" $worst_slew $scan_enable_slew_max]
  }
  if {!$failed} {
    result [format "PASS scan_en tree: hold %.1f ps at FF on all %d loads, slew at most %.1f ps of %.1f" \
              $hold(FF) $loads $worst_slew $scan_enable_slew_max]
  }
} else {
  # Setup in scan shift at SS: the enable must settle before the next edge.
  set figures [endpoint_figures max SS]
  check_endpoints $figures SS
  if {[dict size $figures] == 0} {
    error "no paths from scan_en at SS"
  }
  set arrivals [lmap values [dict values $figures] {lindex $values 0}]
  set setup [tcl::mathfunc::min {*}[lmap values [dict values $figures] {lindex $values 2}]]
  result [format "TREE shift SS: %d endpoints, input delay %.0f ps, arrival %.1f to %.1f ps, setup slack from %.1f ps" \
            [dict size $figures] $shift_input_delay [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $setup]
  if {$setup < 0} {
    failure [format "setup from scan_en in shift at SS %.1f ps" $setup]
  } else {
    result [format "PASS scan_en setup in shift: %.1f ps at SS on all %d loads" $setup $loads]
  }
}
close $report
exit $failed
