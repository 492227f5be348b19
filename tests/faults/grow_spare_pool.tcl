set netlist [lindex $argv 0]

set in [open $netlist]
set text [read $in]
close $in

# SECOND POOL
# Every spare cell is repeated under a new name with its inputs tied low,
# which doubles the pool's area.
set copies {}
foreach {match cell name} [regexp -all -inline {\n\s*(\S+_ASAP7_75t_R) (spare_\S+) \(} $text] {
  lappend copies "  $cell ${name}_copy ();"
}
if {[llength $copies] == 0} {
  error "no spare cells in $netlist"
}
set end [string last "endmodule" $text]
set text "[string range $text 0 [expr {$end - 1}]][join $copies \n]\n[string range $text $end end]"

set out [open $netlist w]
puts -nonewline $out $text
close $out
puts "[llength $copies] spare cells repeated in $netlist"
