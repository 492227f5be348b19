set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]

# LOADS
# Whatever buffers and inverter pairs stand between the port and its loads
# go first, so that the tree is built on the loads themselves.
set old_cells {}
set old_nets {}
set loads {}
set pending [list [list $enable_net 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master] && [$inst getFirstOutput] ne "NULL"} {
      lappend old_cells $inst
      set output [[$inst getFirstOutput] getNet]
      lappend old_nets $output
      lappend pending [list $output [expr {$inverted ^ [string match INV* $master]}]]
    } elseif {$inverted} {
      error "[$inst getName] takes scan_en inverted, which the tree can't give"
    } else {
      lappend loads $iterm
    }
  }
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# GROUPS
# Loads are split in halves by the longer side of their box until each group
# has at most the level's fanout and, where the level sets one, a box of at
# most its span (half perimeter, in um), so that groups are compact and
# levels even. Sparse loads in the channels would else share a leaf over
# 60 um.
proc point {iterm} {
  set box [$iterm getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_groups {points fanout span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set compact [expr {$span == 0 || $width + $height <= $span * [[ord::get_db_block] getDefUnits]}]
  if {[llength $points] == 1 || ([llength $points] <= $fanout && $compact)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
         [split_groups [lrange $sorted $half end] $fanout $span]
}

# TREE
# Each level buffers its groups at their middle, and the next level takes
# the buffers' inputs as its loads. The port drives the last level. A
# buffer joins the placement region of its loads, since the legalizer would
# otherwise keep it out of the pass-through regions, far from its flops.
set points {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend points [point $iterm]
  }
}
set load_count [llength $points]
set tree_nets {}
set tree_buffers {}
set level 0
set counts {}
foreach {cell fanout span} $scan_enable_levels {
  if {[llength $points] <= 1} break
  set next {}
  set index 0
  foreach group [split_groups $points $fanout $span] {
    set name scan_en_tree_${level}_$index
    set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    set xs 0
    set ys 0
    foreach point $group {
      lassign $point iterm x y
      $iterm disconnect
      $iterm connect $net
      incr xs $x
      incr ys $y
    }
    set count [llength $group]
    $buffer setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    set region [[[lindex $group 0 0] getInst] getRegion]
    if {$region ne "NULL"} {
      $region addInst $buffer
    }
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $enable_net
    lappend next [point [$buffer findITerm A]]
    lappend tree_nets $net
    lappend tree_buffers $buffer
    incr index
  }
  lappend counts $index
  set points $next
  incr level
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}
puts "SCAN ENABLE tree of $level levels ([join $counts /] buffers from the leaves up) for $load_count pins,\
      [llength $old_cells] earlier buffers and inverters removed"
