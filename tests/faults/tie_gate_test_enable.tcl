set netlist [lindex $argv 0]

set in [open $netlist]
set text [read $in]
close $in

# FIRST MACRO CLOCK GATE
# Its test enable goes to a constant, as synthesis leaves an inferred gate.
if {![regexp -indices {ICGx\S+\s+(\S*u_clock_gate\S*)\s*\(} $text match name]} {
  error "no macro clock gate in $netlist"
}
set gate [string range $text {*}$name]
set tail [string range $text [lindex $match 1] end]
if {![regexp -indices {\.SE\([^)]+\)} $tail enable]} {
  error "clock gate $gate has no test enable in $netlist"
}
set first [expr {[lindex $match 1] + [lindex $enable 0]}]
set last [expr {[lindex $match 1] + [lindex $enable 1]}]
set text [string replace $text $first $last ".SE(1'b0)"]

set out [open $netlist w]
puts -nonewline $out $text
close $out
puts "test enable of clock gate $gate tied to 0 in $netlist"
