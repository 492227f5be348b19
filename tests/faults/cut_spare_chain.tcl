set netlist [lindex $argv 0]

set in [open $netlist]
set text [read $in]
close $in

# FIRST PCLK SPARE
# Its scan input is tied low, so chain 7 loses everything shifted in ahead
# of it.
if {![regexp -indices {spare_pclk_sdfhx1_0 \([^;]*?\.SI\(([^)]+)\)} $text -> net]} {
  error "no scan input of spare_pclk_sdfhx1_0 in $netlist"
}
lassign $net first last
set text [string replace $text $first $last "1'b0"]

set out [open $netlist w]
puts -nonewline $out $text
close $out
puts "scan input of spare_pclk_sdfhx1_0 tied to 0 in $netlist"
