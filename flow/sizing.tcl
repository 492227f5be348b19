set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc scan_twin {master} {
  set name [$master getName]
  if {[regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> cell vt]
      && [dict exists $::scan_flop_map $cell]} {
    return [$::db findMaster [dict get $::scan_flop_map $cell]_$vt]
  }
  return $master
}

proc area_um2 {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# MACROS BY ROLE
set macro_by_role [dict create]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set role ""
  foreach {prefix pattern} $macro_role_pattern {
    if {[regexp $pattern $name -> index]} {
      set role $prefix$index
      break
    }
  }
  if {$role eq "" || [dict exists $macro_by_role $role]} {
    error "macro $name of [$master getName] matches no free role"
  }
  dict set macro_by_role $role $inst
  set macro_area [expr {$macro_area + [area_um2 $master]}]
}
set kernel_roles [lsort -dictionary [lsearch -all -inline [dict keys $macro_by_role] K*]]
foreach role $macro_row {
  if {![dict exists $macro_by_role $role]} {
    error "no macro found for row position $role"
  }
}
if {[dict size $macro_by_role] != [llength $macro_row] + [llength $kernel_roles]} {
  error "unexpected macros: [dict keys $macro_by_role]"
}
set row_master [[dict get $macro_by_role L0] getMaster]
set macro_width [expr {[$row_master getWidth] / double($dbu)}]
set macro_height [expr {[$row_master getHeight] / double($dbu)}]
set kernel_master [[dict get $macro_by_role [lindex $kernel_roles 0]] getMaster]
set kernel_width [expr {[$kernel_master getWidth] / double($dbu)}]
set kernel_height [expr {[$kernel_master getHeight] / double($dbu)}]

# CELL AREA OF THE SCAN-INSERTED NETLIST
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [scan_twin $master]
  if {$twin ne $master} {
    incr flop_count
  }
  set cell_area [expr {$cell_area + [area_um2 $twin]}]
}
set cell_area [expr {$cell_area + [area_um2 [$db findMaster $scan_lockup_cell]]}]

# CHANNEL CONTENTS
# Registers at a macro's pins, the gate in front of an input with its own
# registers, and the hold buffers of every input.
set hold_buffer_area [area_um2 [$db findMaster $hold_buffer_cell]]
set counted [dict create]
proc count_cell {inst} {
  if {[dict exists $::counted $inst] || [[$inst getMaster] isBlock]} {
    return 0.0
  }
  dict set ::counted $inst 1
  area_um2 [scan_twin [$inst getMaster]]
}

set channel_cells [dict create]
dict for {role inst} $macro_by_role {
  set area 0.0
  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      incr inputs
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set driver_inst [$driver getInst]
      set area [expr {$area + [count_cell $driver_inst]}]
      if {[[$driver_inst getMaster] isSequential]} continue
      foreach input [$driver_inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set source [[$input getNet] getFirstOutput]
        if {$source ne "NULL" && [[[$source getInst] getMaster] isSequential]} {
          set area [expr {$area + [count_cell [$source getInst]]}]
        }
      }
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          set area [expr {$area + [count_cell [$load getInst]]}]
        }
      }
    }
  }
  set hold_area [expr {$inputs * $hold_buffers_per_input * $hold_buffer_area}]
  puts [format "SIZING macro %-3s %3d inputs, registers and gates %6.1f um2, hold buffers %6.1f um2" \
          $role $inputs $area $hold_area]
  dict set channel_cells $role [expr {$area + $hold_area}]
}

# Second pass-through stage, traced back from the output ports through buffers.
set passthru_area 0.0
foreach bterm [$block getBTerms] {
  if {![string match pt_out_* [$bterm getName]]} continue
  set driver [[$bterm getNet] getFirstOutput]
  for {set step 0} {$driver ne "NULL" && $step < 4} {incr step} {
    set driver_inst [$driver getInst]
    set passthru_area [expr {$passthru_area + [count_cell $driver_inst]}]
    if {[[$driver_inst getMaster] isSequential]} break
    set input [$driver_inst getFirstInput]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
  }
}

puts [format "SIZING pass-through second stage %.1f um2" $passthru_area]

# CHANNEL WIDTHS
proc channel_widths {density} {
  set widths [dict create]
  set row $::macro_row
  foreach role $::channel_after {
    set next [lindex $row [expr {[lsearch $row $role] + 1}]]
    set area [expr {[dict get $::channel_cells $role] + [dict get $::channel_cells $next]}]
    set width [expr {2 * $::macro_halo + $area / ($density * $::macro_height)}]
    dict set widths $role [snap_up $width $::site_width]
  }
  set area [expr {[dict get $::channel_cells [lindex $row end]] + $::passthru_area}]
  set width [expr {$::macro_halo + $area / ($::east_column_density * $::macro_height)}]
  dict set widths east [snap_up $width $::site_width]
  return $widths
}

# MACRO POSITIONS FROM THE CORE ORIGIN
proc row_layout {widths} {
  set layout {}
  set x 0.0
  foreach role $::macro_row {
    lappend layout $role $x
    set x [expr {$x + $::macro_width}]
    if {[dict exists $widths $role]} {
      set x [snap_up [expr {$x + [dict get $widths $role]}] $::site_width]
    }
  }
  return [list $layout $x]
}

# BLOCKED AREA
# Macros with their halos, clipped to the core and reaching down to its
# south edge, as a union of rectangles.
set macro_y [expr {[snap_up $core_margin $macro_y_grid] - $core_margin}]
set row_top [expr {$macro_y + $macro_height}]
set kernel_y [expr {$macro_y + [snap_up [expr {$macro_height + $macro_halo}] $macro_y_grid]}]
lassign [row_layout [channel_widths $channel_density]] layout row_end
set boxes {}
foreach {role x} $layout {
  lappend boxes [list [expr {max(0.0, $x - $macro_halo)}] 0.0 \
                   [expr {$x + $macro_width + $macro_halo}] [expr {$row_top + $macro_halo}]]
}
proc kernel_places {layout} {
  set joint [dict get $layout [lindex $::macro_row end]]
  set places [dict create]
  foreach role $::kernel_roles {
    set lane [string range $role 1 end]
    set x [expr {$joint + ($lane % 2 - 1) * $::kernel_width}]
    set y [expr {$::kernel_y + ($lane / 2) * $::kernel_height}]
    dict set places $role [list $x $y [lindex $::kernel_orient [expr {$lane % 2}]]]
  }
  return $places
}
dict for {role place} [kernel_places $layout] {
  lassign $place x y
  lappend boxes [list [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
                   [expr {$x + $kernel_width + $macro_halo}] [expr {$y + $kernel_height + $macro_halo}]]
}
set xs {}
set ys {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
set blocked_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set xa [lindex $xs $i]
  set xb [lindex $xs [expr {$i + 1}]]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set ya [lindex $ys $j]
    set yb [lindex $ys [expr {$j + 1}]]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
        set blocked_area [expr {$blocked_area + ($xb - $xa) * ($yb - $ya)}]
        break
      }
    }
  }
}

# FIXED OUTLINE
# A grade that drops in for a released revision keeps that revision's die,
# macro row, channels and strip depth, from the sizing file of its release.
# Only the cell area and flop count are the grade's own, and utilization
# follows from them.
if {[info exists fixed_sizing_file]} {
  source $fixed_sizing_file
  if {abs($sizing(blocked_area) - $blocked_area) > 0.1} {
    error [format "blocked area %.1f um2 differs from the release's %.1f um2: the macros or halos changed" \
             $blocked_area $sizing(blocked_area)]
  }
  set sizing(cell_area) [format %.1f $cell_area]
  set sizing(flop_count) $flop_count
  file mkdir [file dirname $sizing_file]
  set out [open $sizing_file w]
  foreach key {cell_area flop_count macro_area blocked_area free_area die_width die_height margin row_top
               strip_depth channel_density channels macros} {
    puts $out [list set sizing($key) $sizing($key)]
  }
  close $out
  puts [format "SIZING cells %.0f um2 (%d flops) in the fixed outline of %s: die %.3f x %.3f um, utilization %.1f%%" \
          $cell_area $flop_count $fixed_sizing_file $sizing(die_width) $sizing(die_height) \
          [expr {100.0 * $cell_area / $sizing(free_area)}]]
  return
}

# DIE
# The die is die_aspect times as wide as high, and its core less the blocked
# area holds the scan-inserted cells at the base utilization.
set free_area [expr {$cell_area / $utilization(base)}]
set core_area [expr {$free_area + $blocked_area}]
set margin $core_margin
set core_height [expr {(-(2 * $die_aspect - 2) * $margin
                        + sqrt(pow((2 * $die_aspect - 2) * $margin, 2) + 4 * $die_aspect * $core_area))
                       / (2 * $die_aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {$die_aspect * ($core_height + 2 * $margin) - 2 * $margin}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set free_area [expr {$core_width * $core_height - $blocked_area}]

# ROW FIT
set channel_density_used $channel_density
set widths [channel_widths $channel_density]
lassign [row_layout $widths] layout row_end
set spare [expr {$core_width - $row_end - [dict get $widths east]}]
puts [format "SIZING row needs %.3f um at channel density %.2f, the core is %.3f um wide" \
        [expr {$row_end + [dict get $widths east]}] $channel_density $core_width]
if {$spare < 0} {
  set widths [channel_widths $channel_density_max]
  lassign [row_layout $widths] layout row_end
  set spare [expr {$core_width - $row_end - [dict get $widths east]}]
  set channel_density_used $channel_density_max
  if {$spare < 0} {
    error [format "macro row does not fit: %.2f um short at %.0f um2 of cells" [expr {-$spare}] $cell_area]
  }
}
set gaps [expr {[llength $channel_after] + 1}]
set share [expr {floor($spare / $gaps / $site_width) * $site_width}]
foreach role $channel_after {
  dict set widths $role [expr {[dict get $widths $role] + $share}]
}
lassign [row_layout $widths] layout row_end
dict set widths east [expr {$core_width - $row_end}]

# STRIP
set strip_depth [snap_up [expr {$free_area * $strip_share / $die_width}] $row_height]

# SAVE
set macro_places {}
foreach {role x} $layout {
  set inst [dict get $macro_by_role $role]
  lappend macro_places [$inst getName] [format %.3f [expr {$core_margin + $x}]] \
    [format %.3f [expr {$core_margin + $macro_y}]] [dict get $macro_orient $role]
}
dict for {role place} [kernel_places $layout] {
  lassign $place x y orient
  set inst [dict get $macro_by_role $role]
  lappend macro_places [$inst getName] [format %.3f [expr {$core_margin + $x}]] \
    [format %.3f [expr {$core_margin + $y}]] $orient
}
set channels {}
foreach role $channel_after {
  set next [lindex $macro_row [expr {[lsearch $macro_row $role] + 1}]]
  lappend channels [list $role [format %.3f [expr {$core_margin + [dict get $layout $role] + $macro_width}]] \
                      [format %.3f [expr {$core_margin + [dict get $layout $next]}]]]
}
lappend channels [list east [format %.3f [expr {$core_margin + $row_end}]] \
                    [format %.3f [expr {$core_margin + $core_width}]]]

file mkdir [file dirname $sizing_file]
set out [open $sizing_file w]
foreach {key value} [list \
    cell_area [format %.1f $cell_area] flop_count $flop_count macro_area [format %.1f $macro_area] \
    blocked_area [format %.1f $blocked_area] free_area [format %.1f $free_area] \
    die_width [format %.3f $die_width] die_height [format %.3f $die_height] margin $core_margin \
    row_top [format %.3f [expr {$core_margin + $row_top}]] strip_depth [format %.3f $strip_depth] \
    channel_density $channel_density_used channels $channels macros $macro_places] {
  puts $out [list set sizing($key) $value]
}
close $out
puts [format "SIZING cells %.0f um2 (%d flops), blocked %.0f um2, die %.3f x %.3f um, strip %.2f um, channel density %.2f" \
        $cell_area $flop_count $blocked_area $die_width $die_height $strip_depth $channel_density_used]
foreach channel $channels {
  puts [format "SIZING channel %-5s %8.3f to %8.3f um, width %.3f um" {*}$channel [expr {[lindex $channel 2] - [lindex $channel 1]}]]
}
