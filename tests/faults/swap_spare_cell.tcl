set layout [lindex $argv 0]

set in [open $layout]
set text [read $in]
close $in

# ONE SPARE GATE
# The first spare XOR2 becomes an XNOR2 of the same width, so its cluster
# lacks the planned XOR2.
if {![regexp -indices {\- (spare_\S+_xor2x1_\d+) XOR2x1_ASAP7_75t_R } $text span]} {
  error "no spare XOR2 in $layout"
}
lassign $span first last
set line [string range $text $first $last]
set text [string replace $text $first $last [string map {XOR2x1 XNOR2x1} $line]]

set out [open $layout w]
puts -nonewline $out $text
close $out
puts "spare [lindex $line 1] turned into an XNOR2 in $layout"
