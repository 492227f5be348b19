source flow/settings.tcl
source scripts/write_pins.tcl
source scripts/floorplan_figures.tcl

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "PASS $message"
}

# DESIGN
# The placed layout of the variant, or any layout of it named in CHECK_DESIGN.
set design_file $build_dir/place.odb
if {[info exists ::env(CHECK_DESIGN)]} {
  set design_file $::env(CHECK_DESIGN)
}
foreach needed [list $design_file $sizing_file $scan_netlist $base_pin_file $func_sdc] {
  if {![file readable $needed]} {
    error "cannot check: $needed is missing"
  }
}
source flow/libraries.tcl
if {[file extension $design_file] eq ".def"} {
  read_def $design_file
} else {
  read_db $design_file
}
read_sdc $func_sdc
source $sizing_file
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDefUnits])}]
proc um {value} {
  expr {$value / $::dbu}
}
puts "CHECK $variant layout $design_file"

# OUTLINE
# The base is die_aspect times as wide as high. The strip is the base less
# its top strip_depth.
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set expected_height [expr {$variant eq "base" ? $sizing(die_height) : $sizing(die_height) - $sizing(strip_depth)}]
if {abs($width - $sizing(die_width)) > 0.001 || abs($height - $expected_height) > 0.001} {
  fail [format "die %.3f x %.3f um, expected %.3f x %.3f" $width $height $sizing(die_width) $expected_height]
} else {
  pass [format "die %.3f x %.3f um" $width $height]
}
set aspect [expr {$sizing(die_width) / $sizing(die_height)}]
if {abs($aspect - $die_aspect) > 0.01} {
  fail [format "base aspect %.3f, expected %.2f" $aspect $die_aspect]
} else {
  pass [format "base aspect %.3f" $aspect]
}

# UTILIZATION
# The scan-inserted netlist's cells over the rows, which are the core less
# macros and halos. Its cells are counted from the netlist itself.
set netlist_area 0.0
set netlist_cells 0
set in [open $scan_netlist]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\(} $line -> cell]} {
    set master [$db findMaster $cell]
    if {$master ne "NULL" && ![$master isBlock]} {
      set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr netlist_cells
    }
  }
}
close $in
set figures [region_figures $sizing(row_top)]
set row_area [dict get $figures core rows]
set netlist_utilization [expr {$netlist_area / $row_area}]
set target $utilization($variant)
if {abs($netlist_utilization - $target) > $utilization_tolerance} {
  fail [format "utilization of the scan-inserted netlist %.1f%% (%.0f um2 in %.0f um2 of rows), target %.0f%%" \
          [expr {100 * $netlist_utilization}] $netlist_area $row_area [expr {100 * $target}]]
} else {
  pass [format "utilization of the scan-inserted netlist %.1f%% (%d cells, %.0f um2 in %.0f um2 of rows)" \
          [expr {100 * $netlist_utilization}] $netlist_cells $netlist_area $row_area]
}
set placed_area [expr {[dict get $figures core cells] + [unplaced_cell_area]}]
set layout_utilization [expr {$placed_area / $row_area}]
if {$layout_utilization > $target + $utilization_growth_max} {
  fail [format "utilization of the layout %.1f%%, above %.0f%%" [expr {100 * $layout_utilization}] \
          [expr {100 * ($target + $utilization_growth_max)}]]
} else {
  pass [format "utilization of the layout %.1f%% (%.0f um2)" [expr {100 * $layout_utilization}] $placed_area]
}

# DENSITY BY REGION
if {[unplaced_cell_area] > 0} {
  fail "cells are not placed yet, so density by region is not judged"
} else {
  foreach region {band row} {
    set density [dict get $figures $region density]
    if {$density > $region_density_max} {
      fail [format "%s density %.1f%%, above %.0f%%" $region [expr {100 * $density}] [expr {100 * $region_density_max}]]
    } else {
      pass [format "%s density %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" $region [expr {100 * $density}] \
              [dict get $figures $region cells] [dict get $figures $region rows]]
    }
  }
}

# MACROS
# Found by master, named by role, turned only R0 or MY, and where the base
# put them: the row flush with the south core edge in its order.
set core [$block getCoreArea]
set expected [dict create]
foreach {name x y orient} $sizing(macros) {
  dict set expected [string map {\\ {}} $name] [list $x $y $orient]
}
set macros {}
set macro_roles [dict create]
set misplaced $failures
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  lappend macros $inst
  set name [string map {\\ {}} [$inst getName]]
  set role ""
  foreach {prefix pattern} $macro_role_pattern {
    if {[regexp $pattern $name -> index]} {
      set role $prefix$index
    }
  }
  dict set macro_roles $inst $role
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  if {$orient ni {R0 MY}} {
    fail "macro $name is turned $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {![dict exists $expected $name]} {
    fail "macro $name has no place in the sizing"
    continue
  }
  lassign [dict get $expected $name] expected_x expected_y expected_orient
  if {abs($x - $expected_x) > 0.001 || abs($y - $expected_y) > 0.001 || $orient ne $expected_orient} {
    fail [format "macro %s (%s) at %.3f %.3f %s, expected %.3f %.3f %s" $name $role $x $y $orient \
            $expected_x $expected_y $expected_orient]
  }
  if {[string match {[LSB]*} $role]} {
    if {$orient ne [dict get $macro_orient $role]} {
      fail "row macro $role is $orient, so its pins do not face its channel"
    }
    if {$y - [um [$core yMin]] > $macro_y_grid} {
      fail [format "row macro %s stands %.3f um above the core edge" $role [expr {$y - [um [$core yMin]]}]]
    }
  }
}
if {[llength $macros] != [dict size $expected]} {
  fail "[llength $macros] macros, the sizing places [dict size $expected]"
} elseif {$failures == $misplaced} {
  pass "[llength $macros] macros by master, R0 and MY only, in place"
}

# Channels: each row macro's pin edge faces open rows at least a channel
# wide, so that its pins can be reached.
set row_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[dict get $macro_roles $inst] in $macro_row} {
    lappend row_boxes [list [um [$box xMin]] [um [$box xMax]] [$inst getOrient] [$inst getName]]
  }
}
set row_boxes [lsort -real -index 0 $row_boxes]
set faced 0
for {set index 0} {$index < [llength $row_boxes]} {incr index} {
  lassign [lindex $row_boxes $index] x0 x1 orient name
  if {$orient eq "R0"} {
    set open [expr {$index == 0 ? $x0 - [um [$core xMin]] : $x0 - [lindex $row_boxes [expr {$index - 1}] 1]}]
  } else {
    set open [expr {$index == [llength $row_boxes] - 1 ? [um [$core xMax]] - $x1 : [lindex $row_boxes [expr {$index + 1}] 0] - $x1}]
  }
  if {$open < 2 * $macro_halo + 1.0} {
    fail [format "macro %s faces %.2f um of open core" $name $open]
  } else {
    incr faced
  }
}
if {$faced == [llength $row_boxes]} {
  pass "every row macro faces a channel"
}

# KEEP-OUTS
# No row and no cell within a halo of a macro, except where macros abut.
set intruders 0
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    set rect [$row getBBox]
    if {[overlap_area [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $keepout] > 0} {
      fail "row [$row getName] lies within the halo of [$inst getName]"
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set rect [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[overlap_area [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $keepout] > 0} {
      fail "cell [$inst getName] lies within the halo of [$macro getName]"
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no row or cell within $macro_halo um of a macro"
}

# PINS
# Sides by interface, layers by side, clear of the strip, and in the strip
# revision where the base put them.
set rows [pin_rows]
set counts [dict create W 0 E 0 N 0 S 0 inside 0]
set limit [expr {$sizing(die_height) - $sizing(strip_depth) - $pin_top_clearance}]
set row_limit [expr {$sizing(row_top) + $macro_halo}]
set bad_pins 0
foreach row $rows {
  lassign $row name side layer x y width pin_height
  dict incr counts $side
  set wanted S
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$side ne $wanted} {
    fail "pin $name is on side $side, not $wanted"
    incr bad_pins
  }
  if {$side in {W E}} {
    if {$layer ni $pin_side_layers || ($y < $row_limit && $layer ne $pin_row_layer)} {
      fail "pin $name on $layer at y $y"
      incr bad_pins
    }
  } elseif {$layer ni $pin_end_layers} {
    fail "pin $name on $layer"
    incr bad_pins
  }
  if {$side ne "N" && $y + $pin_height / 2 > $limit} {
    fail "pin $name reaches [expr {$y + $pin_height / 2}] um, into the strip"
    incr bad_pins
  }
}
foreach {side count} $pin_counts {
  if {[dict get $counts $side] != $count} {
    fail "[dict get $counts $side] pins on side $side, expected $count"
    incr bad_pins
  }
}
if {$bad_pins == 0} {
  pass "pins: [dict remove $counts inside], on their sides and layers, below $limit um"
}
if {$variant eq "strip"} {
  set moved 0
  set base_rows [dict create]
  foreach row [read_pin_file $base_pin_file] {
    dict set base_rows [lindex $row 0] $row
  }
  foreach row $rows {
    lassign $row name side layer x y
    lassign [dict get $base_rows $name] - base_side base_layer base_x base_y
    if {$side eq "N"} {
      set base_y [expr {$base_y - $sizing(strip_depth)}]
    }
    if {$side ne $base_side || $layer ne $base_layer || abs($x - $base_x) > 0.0005 || abs($y - $base_y) > 0.0005} {
      fail "pin $name at $side $layer $x $y, the base has it at $base_side $base_layer $base_x $base_y"
      incr moved
    }
  }
  if {$moved == 0} {
    pass "pins keep the base's places, the north ones $sizing(strip_depth) um lower"
  }
}

# ROUTING LAYERS
set top_index [[$tech findLayer $top_layer] getRoutingLevel]
foreach layers [list $signal_layers $clock_layers] {
  lassign [split $layers -] low high
  if {[[$tech findLayer $high] getRoutingLevel] > $top_index || [[$tech findLayer $low] getRoutingLevel] < 2} {
    fail "routing layers $layers leave M2 to $top_layer"
  }
}
set high_wires 0
if {[$block getMaxRoutingLayer] > $top_index || [$block getMinRoutingLayer] < 2} {
  fail "the layout routes on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
  incr high_wires
}
foreach row $rows {
  if {[[$tech findLayer [lindex $row 2]] getRoutingLevel] > $top_index} {
    incr high_wires
  }
}
if {$high_wires > 0} {
  fail "$high_wires signal shapes above $top_layer"
} else {
  pass "signals on $signal_layers, clock on $clock_layers, no pin or routing level above $top_layer"
}

# SCAN
# Every flop is a scan flop on exactly one chain from scan_in[i] to
# scan_out[i]. Buffers and inverters that repair put on a chain are passed.
set twins [dict values $scan_flop_map]
set tail_flops [dict create]
foreach cell [all_registers -clock $scan_tail_clock -cells] {
  dict set tail_flops [sta::sta_to_db_inst $cell] 1
}
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [lindex [split [$master getName] _] 0]
  if {$cell in $twins} {
    dict set scan_flops $inst 0
  } elseif {[$master isSequential] && [string match DFF* $cell]} {
    fail "flop [$inst getName] is no scan flop"
  }
}

proc passes_through {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# The lockup latch in any threshold flavour, which timing repair may swap.
proc is_lockup {inst} {
  set stem [lindex [split $::scan_lockup_cell _] 0]
  expr {[lindex [split [[$inst getMaster] getName] _] 0] eq $stem}
}

proc next_on_chain {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([is_lockup $inst] && $pin eq "D")} {
        lappend found [list inst $inst]
      } elseif {[passes_through $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

set lengths {}
set chain_errors 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    incr chain_errors
    continue
  }
  set net [$bterm getNet]
  set count 0
  set in_tail 0
  set lockups 0
  set last ""
  while 1 {
    set next [next_on_chain $net]
    if {[llength $next] != 1} {
      fail "chain $chain splits or stops after $count flops: $next"
      incr chain_errors
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $item"
        incr chain_errors
      }
      break
    }
    if {[is_lockup $item]} {
      incr lockups
      set net [[$item findITerm Q] getNet]
      continue
    }
    if {![dict exists $scan_flops $item] || [dict get $scan_flops $item]} {
      fail "chain $chain passes [$item getName] twice or on no scan flop"
      incr chain_errors
      break
    }
    dict set scan_flops $item 1
    incr count
    if {[dict exists $tail_flops $item]} {
      if {$chain != $scan_chains - 1 || $lockups == 0} {
        fail "$scan_tail_clock flop [$item getName] on chain $chain without a lockup latch before it"
        incr chain_errors
      }
      set in_tail 1
    } elseif {$in_tail == 1} {
      fail "chain $chain goes back to the core clock at [$item getName]"
      incr chain_errors
      set in_tail 2
    }
    set last $item
    set net [[$item findITerm QN] getNet]
  }
  lappend lengths $count
  if {$last ne "" && [string match $scan_sync_first_stage [string map {\\ {}} [$last getName]]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
    incr chain_errors
  }
}
set unchained 0
dict for {inst used} $scan_flops {
  if {!$used} {
    incr unchained
  }
}
if {$unchained > 0} {
  fail "$unchained scan flops are on no chain"
  incr chain_errors
}
if {[llength $lengths] == $scan_chains} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest == 0 || ($longest - $shortest) > $scan_balance * $longest} {
    fail "chains of $shortest to $longest flops are not within [expr {100 * $scan_balance}]%"
    incr chain_errors
  }
}
if {$chain_errors == 0} {
  pass "[llength $lengths] chains of [join $lengths {, }] flops, the $scan_tail_clock flops behind a lockup latch on the last"
}

set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enable_loads > $scan_enable_fanout_max} {
  fail "scan_en drives $enable_loads pins without a buffer tree"
} else {
  pass "scan_en drives $enable_loads pins, the rest through its buffer tree"
}

# SPARE POOL
# Release 1.3 only. Every cluster holds the planned mix, fixed, with its
# gates' inputs on its own ties and their outputs open. Every register of
# the band has a whole cluster within spare_reach of it and a second within
# spare_second_reach, each measured to the far corner of the cluster's box,
# and each channel and the east column hold one.
if {$spares} {
  # Release 1.3.1's binding names the spare cells that its change took.
  # On the finished layout those may drive nets and leave their tie, and a
  # cluster with one of them is no longer whole. The placed layout is
  # release 1.3's, with the pool whole.
  set bound [dict create]
  set bound_clusters [dict create]
  if {$metal && [string match final.* [file tail $design_file]]} {
    set binding_file [expr {[info exists ::env(CHECK_BINDING)] ? $::env(CHECK_BINDING) : "$build_dir/binding.txt"}]
    if {![file readable $binding_file]} {
      error "cannot check: $binding_file is missing"
    }
    set in [open $binding_file]
    set named ""
    foreach line [split [string trim [read $in]] \n] {
      lassign $line role name
      if {$role eq "cluster"} {
        set named $name
      } else {
        dict set bound $name $role
      }
    }
    close $in

    # A bound cell belongs to the named cluster, and drives the cone.
    dict for {name role} $bound {
      if {![regexp {^spare_(.+)_[a-z0-9]+_\d+$} $name -> cluster] || $cluster ne $named} {
        fail "bound cell $name ($role) is not a spare of cluster $named"
        continue
      }
      dict set bound_clusters $cluster 1
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "bound cell $name is not in the layout"
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2)} {
          fail "bound cell $name ($role) drives nothing"
        }
      }
    }
    puts "CHECK binding $binding_file: [dict size $bound] cells in [join [dict keys $bound_clusters] {, }]"
  }
  set clusters [dict create]
  set spare_area 0.0
  set spare_cells 0
  set loose 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(.+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind index]} continue
    set master [$inst getMaster]
    dict lappend clusters $cluster $inst
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr spare_cells
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      incr loose
    }
    if {[$master isSequential] || [dict exists $bound $name]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ![string match TIE* [$master getName]] && [llength [$net getITerms]] > 1} {
          fail "spare $name drives [$net getName]"
        }
      } elseif {$net eq "NULL" || ![string match spare_${cluster}_low [$net getName]]} {
        fail "spare $name has input [[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
      }
    }
  }
  if {$loose > 0} {
    fail "$loose spare cells are not fixed"
  }

  # Mix
  set expected [dict create]
  foreach {master count} $spare_cluster {
    dict set expected [string tolower [lindex [split $master _] 0]] $count
  }
  set names {}
  for {set row 0} {$row < $spare_band_rows} {incr row} {
    for {set column 0} {$column < $spare_band_columns} {incr column} {
      lappend names [format "b%d_%02d" $row $column]
    }
  }
  set channel_names {}
  set channel 0
  foreach entry $sizing(channels) {
    lappend channel_names [expr {[lindex $entry 0] eq "east" ? "east" : "ch$channel"}]
    incr channel
  }
  set whole {}
  foreach name [concat $names $channel_names] {
    if {[dict exists $bound_clusters $name]} continue
    set found [dict create]
    set insts [expr {[dict exists $clusters $name] ? [dict get $clusters $name] : {}}]
    foreach inst $insts {
      dict incr found [string tolower [lindex [split [[$inst getMaster] getName] _] 0]]
    }
    set short {}
    dict for {kind count} $expected {
      set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
      if {$have < $count} {
        lappend short "$kind $have of $count"
      }
    }
    if {[llength $short] > 0} {
      fail "spare cluster $name lacks [join $short {, }]"
      continue
    }
    set boxes [lmap inst $insts {$inst getBBox}]
    lappend whole $name [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
                              [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
                              [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
                              [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
  }
  set pclk_flops 0
  foreach cell [all_registers -clock $scan_tail_clock -cells] {
    if {[string match spare_pclk_* [get_full_name $cell]]} {
      incr pclk_flops
    }
  }
  if {$pclk_flops != $spare_pclk_flops} {
    fail "$pclk_flops spare flops on $scan_tail_clock, expected $spare_pclk_flops"
  }
  set revision_area 0.0
  foreach inst [$block getInsts] {
    if {[string match u_regs.u_revision.* [$inst getName]]} {
      set revision_area [expr {$revision_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  set pool_area [expr {$spare_area + $revision_area}]
  set expected_whole [expr {[llength $names] + [llength $channel_names] - [dict size $bound_clusters]}]
  if {[llength $whole] == 2 * $expected_whole && $pclk_flops == $spare_pclk_flops} {
    pass [format "spare pool of %d whole clusters and %d %s flops, %d cells" [expr {[llength $whole] / 2}] $pclk_flops \
            $scan_tail_clock $spare_cells]
  }
  if {$pool_area > $spare_area_max} {
    fail [format "spare pool and revision field %.2f um2, above %.1f" $pool_area $spare_area_max]
  } else {
    pass [format "spare pool and revision field %.2f um2 (%.2f and %.2f), at most %.1f" $pool_area $spare_area \
            $revision_area $spare_area_max]
  }

  # Channels
  set channel 0
  foreach entry $sizing(channels) {
    lassign $entry role start end
    set inside 0
    foreach {name box} $whole {
      lassign $box x_min y_min x_max y_max
      if {$x_min >= $start * $dbu && $x_max <= $end * $dbu && $y_max < $sizing(row_top) * $dbu} {
        incr inside
      }
    }
    if {$inside == 0} {
      fail "channel $channel ($role) holds no whole spare cluster"
    }
    incr channel
  }
  if {$channel > 0} {
    pass "every channel and the east column hold a whole spare cluster"
  }

  # Reach
  set band_bottom [expr {($sizing(row_top) + $macro_halo) * $dbu}]
  set registers 0
  set worst_first 0
  set worst_second 0
  set far 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $band_bottom} continue
    incr registers
    set distances {}
    foreach {name box} $whole {
      lassign $box x_min y_min x_max y_max
      lappend distances [expr {(max(abs($x - $x_min), abs($x - $x_max)) + max(abs($y - $y_min), abs($y - $y_max))) / $dbu}]
    }
    lassign [lsort -real $distances] first second
    set worst_first [expr {max($worst_first, $first)}]
    set worst_second [expr {max($worst_second, $second)}]
    if {$first > $spare_reach || $second > $spare_second_reach} {
      incr far
      if {$far <= 5} {
        puts [format "SPARES %s at %.1f %.1f um: nearest cluster %.1f um, second %.1f um" [$inst getName] \
                [expr {$x / $dbu}] [expr {$y / $dbu}] $first $second]
      }
    }
  }
  if {$registers == 0} {
    fail "no registers found in the band"
  } elseif {$far > 0} {
    fail [format "%d of %d band registers lack spares in reach (nearest cluster up to %.1f um, second up to %.1f um)" \
            $far $registers $worst_first $worst_second]
  } else {
    pass [format "spares in reach of all %d band registers: nearest cluster within %.1f um, second within %.1f um" \
            $registers $worst_first $worst_second]
  }

  # Revision field
  set revision_far 0
  set revision_worst 0
  foreach inst [$block getInsts] {
    if {![string match u_regs.u_revision.* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load_box [[$load getInst] getBBox]
        set distance [expr {(abs([$box xMin] - [$load_box xMin]) + abs([$box yMin] - [$load_box yMin])) / $dbu}]
        set revision_worst [expr {max($revision_worst, $distance)}]
        if {$distance > $spare_revision_reach} {
          incr revision_far
        }
      }
    }
  }
  if {$revision_far > 0} {
    fail [format "revision tie cells stand up to %.1f um from the read logic, above %.1f" $revision_worst $spare_revision_reach]
  } else {
    pass [format "revision tie cells within %.1f um of the read logic" $revision_worst]
  }
}

# VERDICT
if {$failures > 0} {
  puts "CHECK $variant: $failures failed"
  exit 1
}
puts "CHECK $variant: all passed"
