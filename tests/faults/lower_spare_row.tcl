set layout [lindex $argv 0]
set shift [expr {$argc > 1 ? [lindex $argv 1] : 120000}]

set in [open $layout]
set lines [split [read $in] \n]
close $in

# TOP GRID ROW
# Every cluster of the band's top grid row moves down by the shift (in
# database units), so the registers along the die's north edge lose their
# nearest spares.
set moved 0
set index 0
foreach line $lines {
  if {[regexp {^(\s*- spare_b2_\d+_\S+ \S+ \+ FIXED \( )(-?\d+) (-?\d+)( \).*)$} $line -> head x y tail]} {
    lset lines $index "$head$x [expr {$y - $shift}]$tail"
    incr moved
  }
  incr index
}
if {$moved == 0} {
  error "no spare cells of the top grid row in $layout"
}

set out [open $layout w]
puts -nonewline $out [join $lines \n]
close $out
puts "$moved spare cells of the top grid row moved down by $shift in $layout"
