source flow/settings.tcl
source flow/reports.tcl

# DESIGN
# The routed tree is read with its extracted parasitics and without the
# derates, which the timing checks carry themselves.
read_db $build_dir/route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/clock_balance.spef
read_spef $build_dir/clock_balance.spef
unset_timing_derate

# ARRIVALS
# Early and late arrival of the rising edge at a pin.
proc balance_arrivals {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc balance_range {pins corner} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [balance_arrivals $pin $corner]
    if {$arrival eq ""} continue
    lassign $arrival early late
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
  }
  list $low $high
}

proc balance_skew {pins corner} {
  lassign [balance_range $pins $corner] low high
  expr {$high - $low}
}

proc balance_centre {range} {
  lassign $range low high
  expr {($low + $high) / 2.0}
}

proc balance_width {range} {
  lassign $range low high
  expr {$high - $low}
}

proc balance_outside {range low high} {
  lassign $range early late
  expr {max(0.0, $late - $high) + max(0.0, $low - $early)}
}

# One flavour faster (1) or slower (-1); the old cell, or "" at the end of
# the flavours.
proc balance_swap {cell direction} {
  set flavours $::vt_flavors
  set master [[[ord::get_db_block] findInst $cell] getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $flavours $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set new_master $stem[lindex $flavours $index]
  if {[[ord::get_db] findMaster $new_master] eq "NULL"} {
    return ""
  }
  replace_cell [get_cells $cell] $new_master
  return [$master getName]
}

# The pins of the earliest early and the latest late arrival, and their spread.
proc balance_extremes {pins corner} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [balance_arrivals $pin $corner]
    if {$arrival eq ""} continue
    lassign $arrival early late
    if {$early < $low} {
      set low $early
      set low_pin $pin
    }
    if {$late > $high} {
      set high $late
      set high_pin $pin
    }
  }
  list $low_pin $high_pin [expr {$high - $low}]
}

# Buffers and clock gates above a pin, nearest first, within the depth the
# balance moves.
proc balance_path {pin} {
  set path {}
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  while {$inst ne "NULL" && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && [llength $path] <= $::clock_balance_depth} {
    lappend path [$inst getName]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst getFirstInput]}]
    set net [$input getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
    set inst [[$net getFirstOutput] getInst]
  }
  return $path
}

proc balance_median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc balance_clock {clock_name width corners} {
  global balance_below balance_children balance_depth
  array unset balance_below
  array unset balance_children
  array unset balance_depth
  set block [ord::get_db_block]

  # TREE ABOVE EACH PIN
  # Buffers and clock gates from the pin's driver up to the root.
  set sinks [all_registers -clock_pins -clock $clock_name]
  foreach pin $sinks {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set path {}
    while {$inst ne "NULL" && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      lappend path [$inst getName]
      lappend balance_below([$inst getName]) $pin
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst getFirstInput]}]
      set net [$input getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
      set inst [[$net getFirstOutput] getInst]
    }
    for {set level 0} {$level < [llength $path]} {incr level} {
      set cell [lindex $path $level]
      if {![info exists balance_depth($cell)] || $balance_depth($cell) < $level} {
        set balance_depth($cell) $level
      }
      if {$level > 0} {
        set child [lindex $path [expr {$level - 1}]]
        if {![info exists balance_children($cell)] || $child ni $balance_children($cell)} {
          lappend balance_children($cell) $child
        }
      }
    }
  }
  # The top of the tree is shared by every pin and moves none apart.
  set movable {}
  foreach cell [array names balance_depth] {
    if {$balance_depth($cell) <= $::clock_balance_depth} {
      lappend movable $cell
    }
  }

  # START
  set slow_corner [lindex $corners 0]
  set start {}
  foreach corner $corners {
    lappend start [balance_skew $sinks $corner]
  }
  set best_skew [lindex $start 0]
  set best_round -1
  set changes {}
  set stale 0

  # ROUNDS
  for {set round 0} {$round < 30 && $stale < 3} {incr round} {
    set moved 0

    # Siblings towards their median
    foreach parent [array names balance_children] {
      set children $balance_children($parent)
      if {[llength $children] < 2} continue
      set centres {}
      foreach child $children {
        lappend centres [balance_centre [balance_range $balance_below($child) $slow_corner]]
      }
      set middle [balance_median $centres]
      set parent_width [balance_width [balance_range $balance_below($parent) $slow_corner]]
      foreach direction {-1 1} {
        set undo {}
        foreach child $children centre $centres {
          if {($direction == -1 && $centre < $middle - 2.0) || ($direction == 1 && $centre > $middle + 2.0)} {
            set old [balance_swap $child $direction]
            if {$old ne ""} {
              lappend undo $child $old
            }
          }
        }
        if {[llength $undo] == 0} continue
        set new_width [balance_width [balance_range $balance_below($parent) $slow_corner]]
        if {$new_width < $parent_width - 0.5} {
          set parent_width $new_width
          foreach {child old} $undo {
            lappend changes $round $child $old
            incr moved
          }
        } else {
          foreach {child old} $undo {
            replace_cell [get_cells $child] $old
          }
        }
        set centres {}
        foreach child $children {
          lappend centres [balance_centre [balance_range $balance_below($child) $slow_corner]]
        }
      }
    }

    # Cells outside the window, nearest the root first
    lassign [balance_range $sinks $slow_corner] early late
    set middle [expr {($early + $late) / 2.0}]
    set low [expr {$middle - $width / 2.0}]
    set high [expr {$middle + $width / 2.0}]
    for {set depth $::clock_balance_depth} {$depth >= 0} {incr depth -1} {
      foreach cell $movable {
        if {$balance_depth($cell) != $depth} continue
        set range [balance_range $balance_below($cell) $slow_corner]
        set outside [balance_outside $range $low $high]
        if {$outside <= 0.0} continue
        set direction [expr {[balance_centre $range] > $middle ? 1 : -1}]
        set old [balance_swap $cell $direction]
        if {$old eq ""} continue
        set new_outside [balance_outside [balance_range $balance_below($cell) $slow_corner] $low $high]
        if {$new_outside >= $outside - 0.2} {
          replace_cell [get_cells $cell] $old
          continue
        }
        lappend changes $round $cell $old
        incr moved
      }
    }

    set skew [balance_skew $sinks $slow_corner]
    puts [format "CLOCK BALANCE %s round %d: %d cells moved, skew %.1f ps at %s" \
            $clock_name $round $moved $skew $slow_corner]
    if {$moved == 0} break
    if {$skew < $best_skew - 0.1} {
      set best_skew $skew
      set best_round $round
      set stale 0
    } else {
      incr stale
    }
  }

  # KEEP THE BEST ROUND
  # Later rounds are taken back, and all of them if a corner ends worse.
  set changes [balance_undo $changes $best_round]

  # EXTREMES
  # Release 1.4's gated branches leave single leaves at either end of the
  # range, which the rounds above, working from the window, do not reach.
  # A cell above the earliest pin then moves slower, or one above the
  # latest faster, one at a time, while that narrows the range at the slow
  # corner.
  # A move that keeps the range but takes the extreme pin itself inward
  # stands too, since its siblings on the next leaves then follow.
  if {$::power} {
    for {set step 0} {$step < 30} {incr step} {
      lassign [balance_extremes $sinks $slow_corner] early_pin late_pin skew
      set improved 0
      foreach {pin direction} [list $early_pin -1 $late_pin 1] {
        set before [balance_arrivals $pin $slow_corner]
        foreach cell [balance_path $pin] {
          set old [balance_swap $cell $direction]
          if {$old eq ""} continue
          set new_skew [balance_skew $sinks $slow_corner]
          set after [balance_arrivals $pin $slow_corner]
          set inward [expr {$direction < 0 ? [lindex $after 0] - [lindex $before 0] : [lindex $before 1] - [lindex $after 1]}]
          if {($new_skew < $skew - 0.1 || ($new_skew <= $skew && $inward > 0.5))
              && [balance_skew $sinks [lindex $corners end]] <= $::clock_skew_limit} {
            lappend changes [expr {$best_round + 1}] $cell $old
            set improved 1
            break
          }
          replace_cell [get_cells $cell] $old
        }
        if {$improved} break
      }
      puts [format "CLOCK BALANCE %s extremes %d: skew %.1f ps at %s%s" $clock_name $step \
              [balance_skew $sinks $slow_corner] $slow_corner [expr {$improved ? "" : ", no cell narrows it"}]]
      if {!$improved} break
    }
  }
  set end {}
  foreach corner $corners {
    lappend end [balance_skew $sinks $corner]
  }
  foreach before $start after $end {
    if {$after > $before} {
      set changes [balance_undo $changes -1]
      set end $start
      break
    }
  }
  set summary {}
  foreach corner $corners before $start after $end {
    lappend summary [format "%s %.1f to %.1f ps" $corner $before $after]
  }
  puts "CLOCK BALANCE $clock_name: [expr {[llength $changes] / 3}] cells moved, skew [join $summary {, }]"
  return $changes
}

# Takes back the changes of the rounds after the one given, last first.
proc balance_undo {changes last} {
  set kept {}
  for {set index [expr {[llength $changes] - 3}]} {$index >= 0} {incr index -3} {
    lassign [lrange $changes $index [expr {$index + 2}]] round cell old
    if {$round > $last} {
      replace_cell [get_cells $cell] $old
    } else {
      set kept [linsert $kept 0 $round $cell $old]
    }
  }
  return $kept
}

# BALANCE
# Tree cells move between the flavours, which share footprint and pins, so
# no wire changes. Siblings that sit to one side of their median move
# together where that narrows their parent's range, then each cell whose
# range leaves the window moves towards the middle of the clock's range.
set changes [balance_clock clk $clock_balance_width $timing_corners]

# SAVE
# The finishing stage applies the chosen flavours to the routed database,
# whose router patches an extraction in its own session would drop.
set out [open $build_dir/clock_balance.tcl w]
set block [ord::get_db_block]
foreach cell [lsort -unique [lmap {round cell old} $changes {set cell}]] {
  puts $out "replace_cell \[get_cells [list $cell]\] [[[$block findInst $cell] getMaster] getName]"
}
close $out
puts "STAGE clock_balance [llength [lsort -unique [lmap {round cell old} $changes {set cell}]]] tree cells changed flavour"
