set netlist [lindex $argv 0]
set pin [expr {$argc > 1 ? [lindex $argv 1] : "SE"}]

set in [open $netlist]
set text [read $in]
close $in

# FIRST MACRO CLOCK GATE
# Its test enable (or the pin named) goes to a constant, as synthesis leaves
# an inferred gate's test enable.
if {![regexp -indices {ICGx\S+\s+(\S*u_clock_gate\S*)\s*\(} $text match name]} {
  error "no macro clock gate in $netlist"
}
set gate [string range $text {*}$name]
set tail [string range $text [lindex $match 1] end]
if {![regexp -indices "\\.$pin\\(\[^)\]+\\)" $tail enable]} {
  error "clock gate $gate has no pin $pin in $netlist"
}
set first [expr {[lindex $match 1] + [lindex $enable 0]}]
set last [expr {[lindex $match 1] + [lindex $enable 1]}]
set text [string replace $text $first $last ".$pin\(1'b0)"]

set out [open $netlist w]
puts -nonewline $out $text
close $out
puts "pin $pin of clock gate $gate tied to 0 in $netlist"
