set db [ord::get_db]
set block [ord::get_db_block]
set twins [dict values $scan_flop_map]

# SCAN FLOPS BY DOMAIN
set tail_flops [dict create]
foreach cell [all_registers -clock $scan_tail_clock -cells] {
  dict set tail_flops [sta::sta_to_db_inst $cell] 1
}
set core_flops {}
set tail {}
foreach inst [$block getInsts] {
  set cell [lindex [split [[$inst getMaster] getName] _] 0]
  if {$cell ni $twins} continue
  set box [$inst getBBox]
  set point [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[dict exists $tail_flops $inst]} {
    lappend tail $point
  } else {
    lappend core_flops $point
  }
}
set total [expr {[llength $core_flops] + [llength $tail]}]
if {$total == 0} {
  error "no scan flops to stitch"
}

# CHAIN LENGTHS
# Chains differ by one flop at most. The last chain takes the tail domain.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}
set last [expr {$scan_chains - 1}]
set last_core [expr {[lindex $lengths $last] - [llength $tail]}]
if {$last_core < 0} {
  error "the $scan_tail_clock domain has more flops ([llength $tail]) than one chain holds"
}

# ORDER BY LOCATION
# Each chain takes a stripe of the die from west to east, climbs its west
# half and comes down its east half, in rows of scan_bin_height that it
# crosses in turn.
proc serpentine {points upward} {
  set bin [expr {$::scan_bin_height * [[ord::get_db_block] getDefUnits]}]
  set rows [dict create]
  foreach point $points {
    dict lappend rows [expr {int([lindex $point 2] / $bin)}] $point
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set forward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

# The last chain takes the stripe nearest the tail flops, so that its
# way to them stays short. The others keep their order from the west.
set tail_x 0.0
foreach point $tail {
  set tail_x [expr {$tail_x + [lindex $point 1]}]
}
set tail_x [expr {$tail_x / max(1, [llength $tail])}]
set die_width [[$block getDieArea] dx]
set position [expr {min($last, max(0, int($tail_x * $scan_chains / $die_width)))}]
set stripe_order {}
for {set chain 0} {$chain < $last} {incr chain} {
  lappend stripe_order $chain
}
set stripe_order [linsert $stripe_order $position $last]

set core_flops [lsort -integer -index 1 $core_flops]
set chains [lrepeat $scan_chains {}]
set start 0
foreach chain $stripe_order {
  set count [expr {$chain == $last ? $last_core : [lindex $lengths $chain]}]
  set stripe [lrange $core_flops $start [expr {$start + $count - 1}]]
  incr start $count
  set half [expr {[llength $stripe] / 2}]
  lset chains $chain [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] \
                        [serpentine [lrange $stripe $half end] 0]]
}

# TAIL DOMAIN
# The tail follows the last chain's core flops, nearest first.
set order [lindex $chains $last]
lassign [lindex $order end] inst x y
while {[llength $tail] > 0} {
  set best 0
  set best_distance Inf
  set index 0
  foreach point $tail {
    set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lassign [lindex $tail $best] inst x y
  lappend order [lindex $tail $best]
  set tail [lreplace $tail $best $best]
}
lset chains $last $order

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port unsynchronized.
proc first_stage {point} {
  string match $::scan_sync_first_stage [string map {\\ {}} [[lindex $point 0] getName]]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set end [expr {[llength $order] - 1}]
  set index $end
  while {$index >= 0 && [first_stage [lindex $order $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $chain has only synchronizer first stages"
  }
  if {$index != $end} {
    set last_point [lindex $order $end]
    lset order $end [lindex $order $index]
    lset order $index $last_point
  }
  lset chains $chain $order
}

# STITCH
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

set lockup ""
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set domain core
  foreach point [lindex $chains $chain] {
    set inst [lindex $point 0]
    if {[dict exists $tail_flops $inst] && $domain eq "core"} {
      set domain tail
      set latch_name scan_lockup_$chain
      set lockup [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] $latch_name]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      $lockup setLocation [[$previous_flop getBBox] xMin] [[$previous_flop getBBox] yMin]
      $lockup setPlacementStatus PLACED
      set previous [output_net $lockup Q]
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set previous_flop $inst
  }

  # The port was tied low until now.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  while {$tied ne "NULL" && [$tied getBTermCount] == 0 && [llength [$tied getITerms]] <= 1} {
    set driver [$tied getFirstOutput]
    odb::dbNet_destroy $tied
    set tied NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [$inst getFirstInput]
      if {$input ne "NULL"} {
        set tied [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
  }
}
global_connect

# REPORT
set index 0
foreach order $chains {
  puts [format "SCAN chain %d: %d flops, %s to %s" $index [llength $order] \
          [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  incr index
}
