source $sizing_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# OCCUPANCY
# Fixed and firm cells (taps, end caps, macros, spares already placed) are
# kept as busy intervals of each row, in sites.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}
set busy [dict create]

proc mark_busy {x_min x_max y} {
  dict lappend ::busy $y [list $x_min $x_max]
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    mark_busy [$box xMin] [$box xMax] $y
  }
}

# The start of the nearest free run of a line's width to x in one row, or
# an empty string.
proc free_start {row_entry width x} {
  lassign $row_entry row x_min x_max y
  set intervals [lsort -integer -index 0 [expr {[dict exists $::busy $y] ? [dict get $::busy $y] : {}}]]
  set gaps {}
  set from $x_min
  foreach interval $intervals {
    lassign $interval busy_min busy_max
    if {$busy_max <= $x_min || $busy_min >= $x_max} continue
    if {$busy_min > $from} {
      lappend gaps [list $from $busy_min]
    }
    set from [expr {max($from, $busy_max)}]
  }
  if {$from < $x_max} {
    lappend gaps [list $from $x_max]
  }
  set best ""
  set best_distance Inf
  foreach gap $gaps {
    lassign $gap gap_min gap_max
    if {$gap_max - $gap_min < $width} continue
    set start [expr {$x - $width / 2}]
    set start [expr {max($gap_min, min($gap_max - $width, $start))}]
    set start [expr {$x_min + (($start - $x_min + $::site_width - 1) / $::site_width) * $::site_width}]
    if {$start + $width > $gap_max} {
      set start [expr {$start - $::site_width}]
    }
    if {$start < $gap_min} continue
    set distance [expr {abs($start + $width / 2 - $x)}]
    if {$distance < $best_distance} {
      set best $start
      set best_distance $distance
    }
  }
  return $best
}

proc line_width {insts} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  return $width
}

# Places lines of cells in different rows, each where the free run nearest
# to x and y lies, and fixes them.
proc place_lines {lines x y} {
  set used_rows {}
  foreach line $lines {
    set width [line_width $line]
    set best ""
    set best_distance Inf
    foreach entry $::rows {
      set row_y [lindex $entry 3]
      if {$row_y in $used_rows} continue
      set row_distance [expr {abs($row_y + $::row_height / 2 - $y)}]
      if {$row_distance >= $best_distance} continue
      set start [free_start $entry $width $x]
      if {$start eq ""} continue
      set distance [expr {$row_distance + abs($start + $width / 2 - $x)}]
      if {$distance < $best_distance} {
        set best [list $entry $start]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no row near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] has room for [llength $line] spare cells"
    }
    lassign $best entry start
    set cursor $start
    foreach inst $line {
      $inst setOrient [lindex $entry 4]
      $inst setLocation $cursor [lindex $entry 3]
      $inst setPlacementStatus FIRM
      incr cursor [[$inst getMaster] getWidth]
    }
    mark_busy $start $cursor [lindex $entry 3]
    lappend used_rows [lindex $entry 3]
  }
}

# Two lines of about equal width, the flop first.
proc split_lines {insts} {
  set total [line_width $insts]
  set first {}
  set second {}
  set width 0
  foreach inst $insts {
    if {$width < $total / 2} {
      lappend first $inst
      incr width [[$inst getMaster] getWidth]
    } else {
      lappend second $inst
    }
  }
  return [list $first $second]
}

# CLUSTER SITES
# The band takes a grid of spare_band_rows by spare_band_columns over its
# own height, so the strip's grid is a little flatter than the base's. Each
# channel and the east column take one cluster at their middle.
set band_bottom [expr {round(($sizing(row_top) + $macro_halo) * $dbu)}]
set band_top [$core yMax]
set band_left [$core xMin]
set band_right [$core xMax]
set sites {}
for {set row 0} {$row < $spare_band_rows} {incr row} {
  for {set column 0} {$column < $spare_band_columns} {incr column} {
    set x [expr {round($band_left + ($band_right - $band_left) * ($column + 0.5) / $spare_band_columns)}]
    set y [expr {round($band_bottom + ($band_top - $band_bottom) * ($row + 0.5) / $spare_band_rows)}]
    lappend sites [format "b%d_%02d" $row $column] $x $y
  }
}
set channel 0
foreach entry $sizing(channels) {
  lassign $entry role start end
  set name [expr {$role eq "east" ? "east" : "ch$channel"}]
  lappend sites $name [expr {round(($start + $end) / 2 * $dbu)}] [expr {round($sizing(row_top) / 2 * $dbu)}]
  incr channel
}

# NETS
set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock [[$block findBTerm clk] getNet]
set bus_clock [[$block findBTerm pclk] getNet]

proc spare_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Creates a spare cell, or finds it where the netlist already has it.
proc spare_cell {name master} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
      error "cannot create spare $name of $master"
    }
  }
  return $inst
}

# Inputs go to the cluster's tie-low cell and outputs stay open. A flop's D
# is tied low too, its scan pins are stitched and its clock is a sink of the
# tree.
proc connect_spare {inst low clock} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} continue
    switch $pin {
      CLK { $iterm connect $clock }
      SE { $iterm connect $::scan_enable }
      SI {}
      default { $iterm connect $low }
    }
  }
}

# REVISION FIELD
# Each bit's pair of tie cells stands by the read logic that its bit feeds.
set revision_cells [dict create]
set revision_area 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_regs\.u_revision\.g_bit\[(\d)\]\.u_(high|low)$} $name -> bit side]} {
    dict set revision_cells $bit $side $inst
    set revision_area [expr {$revision_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
}
if {[dict size $revision_cells] != 8} {
  error "found the tie cells of [dict size $revision_cells] revision bits, not 8"
}
for {set bit 0} {$bit < 8} {incr bit} {
  set pair [list [dict get $revision_cells $bit high] [dict get $revision_cells $bit low]]
  set xs {}
  set ys {}
  foreach inst $pair {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lassign [[$load getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
  }
  if {[llength $xs] == 0} {
    error "revision bit $bit drives nothing"
  }
  place_lines [list $pair] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# CLUSTERS
set cluster_count 0
set spare_count 0
set spare_area 0.0
foreach {name x y} $sites {
  set low [spare_net spare_${name}_low]
  set insts {}
  foreach {master count} $spare_cluster {
    set kind [string tolower [lindex [split $master _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [spare_cell spare_${name}_${kind}_$index $master]
      lappend insts $inst
    }
  }
  foreach inst $insts {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      [$inst findITerm L] connect $low
    }
  }
  foreach inst $insts {
    connect_spare $inst $low $core_clock
  }
  place_lines [split_lines $insts] $x $y
  incr cluster_count
  foreach inst $insts {
    incr spare_count
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
}

# PCLK SPARES
# Two scan flops on pclk stand by the APB bridge, with their own ties.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_apb.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] == 0} {
  error "no flops of u_apb to place the pclk spares by"
}
set low [spare_net spare_pclk_low]
set insts {}
for {set index 0} {$index < $spare_pclk_flops} {incr index} {
  lappend insts [spare_cell spare_pclk_sdfhx1_$index SDFHx1_ASAP7_75t_R]
}
lappend insts [spare_cell spare_pclk_tiehix1_0 TIEHIx1_ASAP7_75t_R] [spare_cell spare_pclk_tielox1_0 TIELOx1_ASAP7_75t_R]
[[lindex $insts end] findITerm L] connect $low
foreach inst $insts {
  connect_spare $inst $low $bus_clock
}
place_lines [split_lines $insts] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
foreach inst $insts {
  incr spare_count
  set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
}

# KEPT FROM OPTIMIZATION
# Spare gates, ties and their nets are not to be sized, buffered or
# removed. Spare flops stay free, since the tree builder stops at a flop
# under dont_touch, and their fixed places keep them where they are.
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] && ![string match u_regs.u_revision.* $name]} continue
  if {[[$inst getMaster] isSequential]} continue
  $inst setDoNotTouch 1
  incr kept
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
global_connect
puts [format "SPARES %d clusters and the pclk pair, %d cells, %.2f um2 (revision field %.2f um2, together %.2f of %.1f um2)" \
        $cluster_count $spare_count $spare_area $revision_area [expr {$spare_area + $revision_area}] $spare_area_max]
if {$spare_area + $revision_area > $spare_area_max} {
  error [format "the spare pool and revision field take %.2f um2, over %.1f" [expr {$spare_area + $revision_area}] $spare_area_max]
}
