source flow/settings.tcl
source scripts/floorplan_figures.tcl

# TARGETS
set slvt_share_max 0.25                      ;# of the standard cells

# LAYOUT
# The latest stage of the variant, or the layout named in TARGETS_DB.
set layout_file ""
if {[info exists ::env(TARGETS_DB)]} {
  set layout_file $::env(TARGETS_DB)
} else {
  foreach stage {final route cts place} {
    if {[file readable $build_dir/$stage.odb]} {
      set layout_file $build_dir/$stage.odb
      break
    }
  }
}
if {$layout_file eq ""} {
  error "cannot check: no layout in $build_dir"
}
foreach needed [list $layout_file $sizing_file $scan_netlist $func_sdc] {
  if {![file readable $needed]} {
    error "cannot check: $needed is missing"
  }
}
read_db $layout_file
source flow/corners.tcl
source $sizing_file
set block [ord::get_db_block]

set rows {}
set failures 0
# TARGETS_ONLY (a pattern) judges the rows whose names it matches and lists
# the rest unjudged, so that a planted fault can be seen on its own row.
proc judge {name measured limit ok} {
  if {[info exists ::env(TARGETS_ONLY)] && ![regexp -- $::env(TARGETS_ONLY) $name]} {
    lappend ::rows [list $name $measured $limit "not judged"]
    return
  }
  lappend ::rows [list $name $measured $limit [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    incr ::failures
  }
}
proc note {name measured reason} {
  lappend ::rows [list $name $measured $reason "-"]
}
proc percent {value} {
  format %.1f%% [expr {100.0 * $value}]
}

# SLVT SHARE
# Standard cells only: macros, taps, end caps, fill and decaps are left out.
proc physical_only {master} {
  expr {[$master isBlock] || [string match CORE_WELLTAP* [$master getType]]
        || [string match ENDCAP* [$master getType]] || [$master getType] eq "CORE_SPACER"
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "cannot check: $layout_file holds no standard cells"
}
set share [expr {double($slvt) / $cells}]
judge "SLVT share, layout" "[percent $share] of $cells" "at most [percent $slvt_share_max]" \
  [expr {$share <= $slvt_share_max}]

set netlist_cells 0
set netlist_slvt 0
set in [open $scan_netlist]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9]+_ASAP7_75t_(R|L|SL))\s} $line -> cell vt]} {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    incr netlist_cells
    if {$vt eq "SL"} {
      incr netlist_slvt
    }
  }
}
close $in
if {$netlist_cells == 0} {
  error "cannot check: $scan_netlist holds no standard cells"
}
set share [expr {double($netlist_slvt) / $netlist_cells}]
judge "SLVT share, scan-inserted netlist" "[percent $share] of $netlist_cells" "at most [percent $slvt_share_max]" \
  [expr {$share <= $slvt_share_max}]

# UTILIZATION
# The sizing's cell area of the scan-inserted netlist over the rows of this
# layout, which are the core less macros and halos. The spare pool comes in
# after the sizing, at placement, and is added from the layout.
set row_area [dict get [region_figures $sizing(row_top)] core rows]
set cell_area $sizing(cell_area)
set dbu_area [expr {double([$block getDefUnits]) ** 2}]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu_area}]
  }
}
set utilization_measured [expr {$cell_area / $row_area}]
set target $utilization($variant)
judge "utilization" [format "%s (%.0f of %.0f um2)" [percent $utilization_measured] $cell_area $row_area] \
  [format "%s within %s" [percent $target] [percent $utilization_tolerance]] \
  [expr {abs($utilization_measured - $target) <= $utilization_tolerance}]

# CLOCK GATING
# Flops reached from a gate's output through the tree's buffers and
# inverters count as gated. Every gate must clock some flop and take its
# test enable from scan_en, so that shift opens it.
proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}
proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}
proc passes_clock {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc gated_flops {gate} {
  set flops {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
        lappend flops $inst
      } elseif {[passes_clock $inst]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $flops
}

# Repair buffers scan_en with buffers and pairs of inverters.
proc driven_by_scan_enable {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set step 0} {$net ne "NULL" && $step < 40} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $cell]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $cell]} {
      return 0
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return 0
}

set flops 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    incr flops
  }
}
set gated [dict create]
set gated_macros 0
set macros 0
set gates 0
set idle_gates {}
set free_gates {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  incr gates
  set reached [gated_flops $inst]
  if {[llength $reached] == 0} {
    lappend idle_gates [$inst getName]
  }
  foreach load $reached {
    if {[[$load getMaster] isBlock]} {
      incr gated_macros
    } else {
      dict set gated $load 1
    }
  }
  if {![driven_by_scan_enable [$inst findITerm SE]]} {
    lappend free_gates [$inst getName]
  }
}
set share [expr {$flops > 0 ? double([dict size $gated]) / $flops : 0.0}]
# A macro behind its own gate (release 1.4) counts as a gate's load too.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
judge "flops behind a clock gate" "[percent $share] of $flops, $gated_macros of $macros macros, $gates gates" \
  "every gate clocks a flop or macro" [expr {$gates > 0 && [llength $idle_gates] == 0}]
judge "clock gate test enables" "[expr {$gates - [llength $free_gates]}] of $gates on scan_en" \
  "all on scan_en" [expr {$gates > 0 && [llength $free_gates] == 0}]

# CLOCK TREE
# Skew and insertion delay come from the register clock pins of each clock
# at each corner. Before the tree is built they mean nothing.
proc has_tree {clock_port} {
  set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [passes_clock [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

set clock_ports {clk pclk}
set built 1
foreach clock_port $clock_ports {
  if {![has_tree $clock_port]} {
    set built 0
  }
}
if {!$built} {
  foreach clock_port $clock_ports {
    note "$clock_port skew and insertion" "-" "no tree in [file tail $layout_file]"
  }
} else {
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  # A routed layout is extracted. A placed one takes the clock wires on M5,
  # where the router puts most of them.
  # The extraction goes through a SPEF file, as sign-off's does: timed
  # straight from the extractor, the clk tree read about 90 ps short.
  if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef_file [file join $build_root checks targets-$variant.spef]
    write_spef $spef_file
    read_spef $spef_file
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  # Skew is the tree's own spread. The OCV derates would add a tenth of the
  # insertion delay between the early and the late reading of the same pin,
  # and the timing checks already carry them, so they are taken off here.
  unset_timing_derate
  foreach clock_port $clock_ports {
    foreach timing_corner $timing_corners {
      sta::redirect_string_begin
      report_clock_latency -clock $clock_port -corner $timing_corner -digits 1
      set text [sta::redirect_string_end]
      if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*\n\s*(-?[0-9.]+)\s+skew} $text -> low high skew]} {
        error "cannot read the latency of $clock_port at $timing_corner:\n$text"
      }
      note "$clock_port insertion, $timing_corner" "$low to $high ps" "reported"
      judge "$clock_port skew, $timing_corner" "$skew ps" "at most $clock_skew_limit ps" \
        [expr {$skew <= $clock_skew_limit}]
    }
  }
}

# TABLE
puts ""
puts "TARGETS $variant, [file tail $layout_file] and [file tail $scan_netlist]"
puts [format "%-34s %-30s %-24s %s" target measured limit result]
foreach row $rows {
  puts [format "%-34s %-30s %-24s %s" {*}$row]
}
if {$failures > 0} {
  puts "TARGETS $variant: $failures missed"
  exit 1
}
if {[info exists ::env(TARGETS_ONLY)]} {
  puts "TARGETS $variant: every row matching $::env(TARGETS_ONLY) met, the rest not judged"
} else {
  puts "TARGETS $variant: all met"
}
