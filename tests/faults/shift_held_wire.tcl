set def [lindex $argv 0]
set keep [lindex $argv 1]

set in [open $keep]
set listed [split [string trim [read $in]] \n]
close $in
set in [open $def]
set text [read $in]
close $in

# The first routed net of the NETS section that the change does not list
# gets one wire segment 36 nm longer.
set nets [string first "\nNETS " $text]
set start $nets
while {1} {
  if {![regexp -start $start -indices {\n\s*- (\S+) [^;]*?\+ ROUTED (M[2-7]) \( (\d+) (\d+) \) \( (\d+) \* \)} $text -> name layer x1 y1 x2]} {
    error "no routed net to change in $def"
  }
  set net [string range $text {*}$name]
  if {[lsearch -exact $listed $net] < 0} {
    break
  }
  set start [lindex $x2 1]
}
set value [expr {[string range $text {*}$x2] + 36}]
set text [string replace $text {*}$x2 $value]

set out [open $def w]
puts -nonewline $out $text
close $out
puts "one segment of $net 36 nm longer in $def"
