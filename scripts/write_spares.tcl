# The spare cells and the revision field's tie cells of the layout in the
# database, a row each: instance, cell, lower-left corner in um, orientation,
# the net that each tie drives where it drives logic, and for release
# 1.3.1 the role of each spare that its change took.
proc write_spare_file {path} {
  set roles [dict create]
  if {$::metal} {
    set in [open $::build_dir/binding.txt]
    foreach line [split [string trim [read $in]] \n] {
      lassign $line role name
      if {$role ne "cluster"} {
        dict set roles $name $role
      }
    }
    close $in
  }
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set rows {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] && ![string match u_regs.u_revision.* $name]} continue
    lassign [$inst getLocation] x y
    set driven ""
    if {[string match u_regs.u_revision.* $name]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            set driven [[$iterm getNet] getName]
          }
        }
      }
    }
    set taken [expr {[dict exists $roles $name] ? [dict get $roles $name] : ""}]
    lappend rows [list [string map {\\ {}} $name] [[$inst getMaster] getName] \
                    [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] [$inst getOrient] \
                    [string map {\\ {}} $driven] $taken]
  }
  set out [open $path w]
  puts $out "instance,cell,x_um,y_um,orient,drives,taken_by"
  foreach row [lsort -dictionary -index 0 $rows] {
    puts $out [join $row ,]
  }
  close $out
  return [llength $rows]
}
