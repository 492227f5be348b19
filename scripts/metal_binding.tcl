source flow/settings.tcl

# DESIGN
# Release 1.3's finished layout of the revision, the roles of the change and
# the file to write.
foreach name {BINDING_DESIGN BINDING_ROLES BINDING_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach needed [list $::env(BINDING_DESIGN) $::env(BINDING_ROLES) $sizing_file] {
  if {![file readable $needed]} {
    error "cannot bind: $needed is missing"
  }
}
source flow/libraries.tcl
read_def $::env(BINDING_DESIGN)
source $sizing_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

set wanted [dict create]
set roles {}
set in [open $::env(BINDING_ROLES)]
foreach line [split [string trim [read $in]] \n] {
  lassign $line role kind
  lappend roles $role $kind
  dict incr wanted $kind
}
close $in

# CLUSTERS
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(b\d_\d\d|ch\d+|east)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind index]} {
    dict lappend clusters $cluster [list $kind $index $inst]
  }
}
set boxes [dict create]
dict for {cluster cells} $clusters {
  set insts [lmap cell $cells {lindex $cell 2}]
  set cell_boxes [lmap inst $insts {$inst getBBox}]
  dict set boxes $cluster [list [tcl::mathfunc::min {*}[lmap box $cell_boxes {$box xMin}]] \
                                [tcl::mathfunc::min {*}[lmap box $cell_boxes {$box yMin}]] \
                                [tcl::mathfunc::max {*}[lmap box $cell_boxes {$box xMax}]] \
                                [tcl::mathfunc::max {*}[lmap box $cell_boxes {$box yMax}]]]
}

# BAND REGISTERS
# As the floorplan check counts them: every register above the macro row's
# halo, spares aside.
set band_bottom [expr {($sizing(row_top) + $macro_halo) * $dbu}]
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= $band_bottom} {
    lappend registers [list $x $y]
  }
}

proc far_corner {x y box} {
  lassign $box x_min y_min x_max y_max
  expr {(max(abs($x - $x_min), abs($x - $x_max)) + max(abs($y - $y_min), abs($y - $y_max))) / $::dbu}
}

# Worst distance from a band register to its nearest and second whole
# cluster, with one cluster taken.
proc reach_without {taken} {
  set worst_first 0
  set worst_second 0
  set far 0
  foreach register $::registers {
    lassign $register x y
    set distances {}
    dict for {cluster box} $::boxes {
      if {$cluster ne $taken} {
        lappend distances [far_corner $x $y $box]
      }
    }
    lassign [lsort -real $distances] first second
    set worst_first [expr {max($worst_first, $first)}]
    set worst_second [expr {max($worst_second, $second)}]
    if {$first > $::spare_reach || $second > $::spare_second_reach} {
      incr far
    }
  }
  list $worst_first $worst_second $far
}

# THE CHANGE
# The cluster's distance to the change is the sum of the distances from
# its centre to the CTRL register and to ERRORS bit 4.
set anchors {}
foreach register {u_regs.run u_regs.errors[4]} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$register\$" [string map {\\ ""} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "cannot bind: [llength $found] registers named $register"
  }
  set box [[lindex $found 0] getBBox]
  lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHOICE
set candidates {}
dict for {cluster cells} $clusters {
  set have [dict create]
  foreach cell $cells {
    dict incr have [lindex $cell 0]
  }
  set whole 1
  dict for {kind count} $wanted {
    if {![dict exists $have $kind] || [dict get $have $kind] < $count} {
      set whole 0
    }
  }
  if {!$whole} continue
  lassign [dict get $boxes $cluster] x_min y_min x_max y_max
  set x [expr {($x_min + $x_max) / 2}]
  set y [expr {($y_min + $y_max) / 2}]
  set distance 0.0
  foreach anchor $anchors {
    lassign $anchor anchor_x anchor_y
    set distance [expr {$distance + (abs($x - $anchor_x) + abs($y - $anchor_y)) / $dbu}]
  }
  lappend candidates [list $cluster $distance]
}
set candidates [lsort -real -index 1 $candidates]
set chosen ""
foreach candidate $candidates {
  lassign $candidate cluster distance
  lassign [reach_without $cluster] first second far
  puts [format "BINDING candidate %-6s %5.1f um from the change: nearest whole cluster within %.1f um, second within %.1f um, %d registers out of reach" \
          $cluster $distance $first $second $far]
  if {$far == 0 && $chosen eq ""} {
    set chosen $cluster
  }
}
if {$chosen eq ""} {
  error "cannot bind: no cluster leaves every band register in reach"
}
lassign [reach_without ""] first second
puts [format "BINDING pool whole before the change: nearest within %.1f um, second within %.1f um, over %d band registers" \
        $first $second [llength $registers]]

# ROLES
# Each role takes the lowest-numbered free cell of its kind.
set cells [lsort -index 1 -integer [dict get $clusters $chosen]]
set used {}
set out [open $::env(BINDING_OUT) w]
puts $out "cluster $chosen"
foreach {role kind} $roles {
  set inst ""
  foreach cell $cells {
    lassign $cell cell_kind index candidate
    if {$cell_kind eq $kind && [lsearch -exact $used $candidate] < 0} {
      set inst $candidate
      lappend used $candidate
      break
    }
  }
  puts $out "$role [$inst getName]"
}
close $out
puts "BINDING cluster $chosen, [llength $used] cells, written to $::env(BINDING_OUT)"
