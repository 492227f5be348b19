set netlist [lindex $argv 0]
set repeats [expr {$argc > 1 ? [lindex $argv 1] : 1}]

set in [open $netlist]
set text [read $in]
close $in

# MORE POOLS
# Every spare cell is repeated under new names with its inputs tied low, once
# by default, which doubles the pool's area.
set copies {}
foreach {match cell name} [regexp -all -inline {\n\s*(\S+_ASAP7_75t_R) (spare_\S+) \(} $text] {
  for {set copy 1} {$copy <= $repeats} {incr copy} {
    lappend copies "  $cell ${name}_copy[expr {$copy > 1 ? $copy : ""}] ();"
  }
}
if {[llength $copies] == 0} {
  error "no spare cells in $netlist"
}
set end [string last "endmodule" $text]
set text "[string range $text 0 [expr {$end - 1}]][join $copies \n]\n[string range $text $end end]"

set out [open $netlist w]
puts -nonewline $out $text
close $out
puts "[llength $copies] spare cell copies added to $netlist"
