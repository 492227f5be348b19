# FILL
# Every gap in the rows takes a decap or filler cell of the platform, the
# widest that fits, in the threshold flavour of its neighbours so that the
# implant layers stay continuous. Taps stay where the floorplan put them.
set fill_cells {}
foreach vt $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

proc fill_rows {} {
  set block [ord::get_db_block]

  # The partial blockages in the channel mouths only steered placement, and
  # fill would leave their sites empty.
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  filler_placement $::fill_cells
  global_connect
  check_placement

  # Rows are full when the cells at each row height cover the rows there.
  set row_length [dict create]
  foreach row [$block getRows] {
    dict incr row_length [[$row getBBox] yMin] [[$row getBBox] dx]
  }
  set cell_length [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict incr cell_length [[$inst getBBox] yMin] [[$inst getBBox] dx]
  }
  set gaps 0
  dict for {y length} $row_length {
    if {![dict exists $cell_length $y] || [dict get $cell_length $y] < $length} {
      incr gaps
    }
  }
  if {$gaps > 0} {
    error "rows at $gaps heights have unfilled sites after fill"
  }
}
