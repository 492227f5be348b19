proc pin_side {box die} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  lassign $box x0 y0 x1 y1
  if {$x0 <= $die_x0} { return W }
  if {$x1 >= $die_x1} { return E }
  if {$y0 <= $die_y0} { return S }
  if {$y1 >= $die_y1} { return N }
  return inside
}

proc pin_rows {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set die_rect [$block getDieArea]
  set die [list [$die_rect xMin] [$die_rect yMin] [$die_rect xMax] [$die_rect yMax]]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lappend rows [list [$bterm getName] [pin_side $box $die] [[$shape getTechLayer] getName] \
                        [format %.3f [expr {([$shape xMin] + [$shape xMax]) / 2 / $dbu}]] \
                        [format %.3f [expr {([$shape yMin] + [$shape yMax]) / 2 / $dbu}]] \
                        [format %.3f [expr {([$shape xMax] - [$shape xMin]) / $dbu}]] \
                        [format %.3f [expr {([$shape yMax] - [$shape yMin]) / $dbu}]]]
      }
    }
  }
  return [lsort -dictionary -index 0 $rows]
}

proc write_pin_file {path} {
  set out [open $path w]
  puts $out "name,side,layer,x,y,width,height"
  foreach row [pin_rows] {
    puts $out [join $row ,]
  }
  close $out
}

proc read_pin_file {path} {
  set in [open $path]
  gets $in header
  if {$header ne "name,side,layer,x,y,width,height"} {
    error "$path is no pin file"
  }
  set rows {}
  while {[gets $in line] >= 0} {
    lappend rows [split $line ,]
  }
  close $in
  return $rows
}
