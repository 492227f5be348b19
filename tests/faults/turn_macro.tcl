set layout [expr {$argc > 0 ? [lindex $argv 0] : "build/base/place.def"}]

set in [open $layout]
set lines [split [read $in] \n]
close $in

# FIRST MIRRORED ROW MACRO
# MY is FN in DEF. Turned R0, the macro's pins face away from its channel.
set turned ""
set index 0
foreach line $lines {
  if {[regexp {^(\s*- (\S+) fakeram_256x128 \+ FIXED \( -?\d+ -?\d+ \)) FN ;$} $line -> head macro]} {
    lset lines $index "$head N ;"
    set turned $macro
    break
  }
  incr index
}
if {$turned eq ""} {
  error "no mirrored row macro in $layout"
}

set out [open $layout w]
puts -nonewline $out [join $lines \n]
close $out
puts "macro $turned turned from MY to R0 in $layout"
