source flow/settings.tcl

# Arguments come from the environment: the layout, the mode and the report.
set def_file $::env(CHECK_DEF)
set mode $::env(CHECK_MODE)
set report_file $::env(CHECK_REPORT)
set mode_sdc [dict create func $func_sdc shift $shift_sdc]
if {![dict exists $mode_sdc $mode]} {
  error "CHECK_MODE must be one of [dict keys $mode_sdc], not $mode"
}
foreach needed [list $def_file [dict get $mode_sdc $mode]] {
  if {![file readable $needed]} {
    error "cannot check: $needed is missing"
  }
}

# The limit that the constraints set on clock paths holds at every corner.
# Without one, sign-off's 60 ps at the typical corner stands in.
set default_limit 60.0
set default_corner TT

# DESIGN AND VIEWS
set check_corners {SS TT FF}
define_corners {*}$check_corners
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach check_corner $check_corners {
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set view [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${check_corner}_nldm_*.lib*]] 0]
      read_liberty -corner $check_corner $view
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $check_corner $platform_dir/lib/NLDM/$macro.lib
  }
}
read_def $def_file
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]

# PARASITICS
# A routed layout is extracted, and a placed one estimated.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform_dir/setRC.tcl
if {$routed} {
  set spef_file [file rootname $report_file].spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# LIMIT
set sdc_copy [file rootname $report_file].sdc
write_sdc $sdc_copy
set sdc_limit ""
set in [open $sdc_copy]
foreach line [split [read $in] \n] {
  if {[string match "set_max_transition*-clock_path*" $line]} {
    set value [lindex [regexp -inline {set_max_transition\s+(?:-\S+\s+)*([0-9.eE+-]+)} $line] 1]
    if {$value ne "" && ($sdc_limit eq "" || $value < $sdc_limit)} {
      set sdc_limit $value
    }
  }
}
close $in
if {$sdc_limit ne ""} {
  set limit $sdc_limit
  set judged_corners $check_corners
  set limit_source "the constraints"
} else {
  set limit $default_limit
  set judged_corners [list $default_corner]
  set limit_source "sign-off's default"
}

# TREE PINS
# From each clock's source through buffers, inverters and clock gates to
# the clock pins of registers, latches and macros.
proc pin_net {pin} {
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  get_nets -of_objects $pin
}

proc clock_tree {clock} {
  global gated_macro_pins
  set tree_pins {}
  set sinks {}
  set macro_sinks {}
  set pending {}
  foreach source [get_property $clock sources] {
    lappend tree_pins $source
    lappend pending [list [pin_net $source] 0]
  }
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      lappend tree_pins $pin
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend macro_sinks $pin
        if {$gated} {
          set gated_macro_pins([get_full_name $pin]) 1
        }
        continue
      }
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
        set behind_gate [expr {$gated || [get_property $cell is_clock_gate]}]
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend tree_pins $output
          lappend pending [list [pin_net $output] $behind_gate]
        }
        continue
      }
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      }
    }
  }
  list $tree_pins $sinks $macro_sinks
}

proc pin_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set value [$vertex slew_scenes_string $edge $scene max 0 3]
    if {[string is double -strict $value] && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# The late arrival of the rising edge.
proc pin_latency {pin scene clock_name} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp "\\($clock_name \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    return $late
  }
  return ""
}

# MEASURE
set failures 0
set out [open $report_file w]
proc line {text} {
  puts $text
  puts $::out $text
}
line "clock tree of $def_file, mode $mode, [expr {$routed ? {extracted} : {estimated}}]"
line [format "slew limit %.1f ps from %s, judged at %s" $limit $limit_source [join $judged_corners ", "]]
line ""
line [format "%-6s %-6s %6s %9s %6s %9s %9s %9s %9s %9s  %s" \
        clock corner pins slew_ps over sinks min_ps mean_ps max_ps skew_ps worst_pin]

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lassign [clock_tree $clock] tree_pins sinks macro_sinks
  if {[llength $sinks] == 0} {
    line "$clock_name reaches no register"
    incr failures
    continue
  }
  set direct 0
  foreach source [get_property $clock sources] {
    foreach pin [get_pins -of_objects [pin_net $source] -filter "direction==input"] {
      if {[get_property $pin is_register_clock]} {
        incr direct
      }
    }
  }
  if {$direct > 1} {
    line "$clock_name drives $direct registers with no tree between"
    incr failures
  }
  foreach scene_name $check_corners {
    set scene [sta::find_scenes $scene_name]
    set worst 0.0
    set worst_pin ""
    set over {}
    foreach pin $tree_pins {
      set slew [pin_slew $pin $scene]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$scene_name in $judged_corners && $slew > $limit} {
        lappend over [list $slew [get_full_name $pin]]
      }
    }
    set latencies {}
    set unclocked 0
    set earliest ""
    set latest ""
    foreach pin $sinks {
      set latency [pin_latency $pin $scene_name $clock_name]
      if {$latency eq ""} {
        incr unclocked
        continue
      }
      lappend latencies $latency
      if {$earliest eq "" || $latency < [lindex $earliest 0]} {
        set earliest [list $latency [get_full_name $pin]]
      }
      if {$latest eq "" || $latency > [lindex $latest 0]} {
        set latest [list $latency [get_full_name $pin]]
      }
    }
    if {[llength $latencies] == 0} {
      line "$clock_name gets no rising edge to any register at $scene_name"
      incr failures
      continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    line [format "%-6s %-6s %6d %9.1f %6s %9d %9.1f %9.1f %9.1f %9.1f  %s" $clock_name $scene_name \
            [llength $tree_pins] $worst [expr {$scene_name in $judged_corners ? [llength $over] : "-"}] \
            [llength $latencies] $low $mean $high [expr {$high - $low}] $worst_pin]
    line [format "  earliest %.1f ps at %s, latest %.1f ps at %s" {*}$earliest {*}$latest]
    # OpenSTA passes no rising edge through a clock gate whose enable is
    # held at 1 by case analysis, as in shift, so those registers are left
    # out of the latencies here.
    if {$unclocked > 0} {
      line "  $unclocked register clock pins get no rising edge of $clock_name in this mode"
    }
    if {[llength $over] > 0} {
      incr failures
      foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
        line [format "  over %.1f ps at %s" {*}$item]
      }
    }
    # A macro behind its own clock gate is left out in the same way, and
    # its latency is judged in the functional mode.
    foreach pin $macro_sinks {
      set latency [pin_latency $pin $scene_name $clock_name]
      if {$latency eq "" && $mode ne "func" && [info exists gated_macro_pins([get_full_name $pin])]} {
        line "  macro [get_full_name $pin] is behind a clock gate and gets no rising edge of $clock_name in this mode"
        continue
      }
      if {$latency eq ""} {
        line "  macro [get_full_name $pin] gets no rising edge of $clock_name"
        incr failures
        continue
      }
      line [format "  macro %s at %.1f ps, %+.1f ps from the mean" [get_full_name $pin] $latency [expr {$latency - $mean}]]
    }
  }
}

line ""
if {$failures > 0} {
  line "FAIL $failures finding(s)"
  close $out
  exit 1
}
line "PASS"
close $out
