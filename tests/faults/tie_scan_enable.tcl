set netlist [expr {$argc > 0 ? [lindex $argv 0] : "build/base/scan.v"}]

set in [open $netlist]
set text [read $in]
close $in

# A finished netlist drives the enables from buffers of scan_en.
set enables [regexp -all -indices -inline {\.SE\([^)]+\)} $text]
if {[llength $enables] == 0} {
  error "no scan enable in $netlist"
}

# MIDDLE FLOP
# Its scan enable is tied low, so that it takes its functional input in shift.
lassign [lindex $enables [expr {[llength $enables] / 2}]] first last
set text [string replace $text $first $last ".SE(1'b0)"]

# NAME OF THE FLOP
set before [string range $text [expr {$first - 400}] $first]
set flop [lindex [regexp -all -inline {\n\s*SDF\S+\s+(\S+)} $before] end]

set out [open $netlist w]
puts -nonewline $out $text
close $out
puts "scan enable of $flop tied to 0 in $netlist"
