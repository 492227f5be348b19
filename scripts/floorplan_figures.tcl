proc box_area {x0 y0 x1 y1} {
  expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  box_area [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]
}

# Cell area over row area, for the whole core and for the band above the
# macro row and the row itself. Rows are the core less macros and halos.
# Tap and end cells, and the fill and decap cells of a finished layout,
# count as room taken, not as cells.
proc region_figures {row_top} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set core [$block getCoreArea]
  set regions [dict create \
    core [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]] \
    band [list [expr {[$core xMin] / $dbu}] $row_top [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]] \
    row [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] $row_top]]
  dict for {name box} $regions {
    set rows($name) 0.0
    set cells($name) 0.0
    set taps($name) 0.0
  }
  foreach row [$block getRows] {
    set rect [$row getBBox]
    set box [list [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]]
    dict for {name region} $regions {
      set rows($name) [expr {$rows($name) + [overlap_area $box $region]}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set rect [$inst getBBox]
    set box [list [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]]
    set room [expr {[string match "CORE_WELLTAP*" [$master getType]] || [string match "ENDCAP*" [$master getType]] || \
                    [string match "CORE_SPACER*" [$master getType]] || [regexp {^(FILLER|DECAP)} [$master getName]]}]
    set kind [expr {$room ? "taps" : "cells"}]
    dict for {name region} $regions {
      set ${kind}($name) [expr {[set ${kind}($name)] + [overlap_area $box $region]}]
    }
  }
  set figures [dict create]
  dict for {name box} $regions {
    dict set figures $name [dict create rows $rows($name) cells $cells($name) taps $taps($name) \
                              density [expr {$rows($name) > 0 ? $cells($name) / $rows($name) : 0.0}]]
  }
  return $figures
}

# Cells that no row holds yet, such as the netlist before placement, count
# for the core alone.
proc unplaced_cell_area {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isPlaced]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

proc report_region_figures {row_top} {
  set figures [region_figures $row_top]
  set unplaced [unplaced_cell_area]
  puts [format "%-6s %10s %10s %10s %8s" region rows_um2 cells_um2 taps_um2 density]
  dict for {name values} $figures {
    set cells [dict get $values cells]
    if {$name eq "core"} {
      set cells [expr {$cells + $unplaced}]
    }
    puts [format "%-6s %10.1f %10.1f %10.1f %7.1f%%" $name [dict get $values rows] $cells \
            [dict get $values taps] [expr {100.0 * $cells / [dict get $values rows]}]]
  }
}
