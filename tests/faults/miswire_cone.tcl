set netlist [lindex $argv 0]

set in [open $netlist]
set text [read $in]
close $in

# The gate that drives the masked saturation event takes its first input on
# both pins, so that the mask no longer acts.
set gate {(NAND2x1_ASAP7_75t_R\s+\S+\s+\(\.A\(([^)]+)\),\s*\.B\()([^)]+)(\),\s*\.Y\(metal_event_n\))}
if {![regexp -indices $gate $text -> first input second rest]} {
  error "no gate drives metal_event_n in $netlist"
}
set net [string range $text {*}$input]
set text [string replace $text {*}$second $net]

set out [open $netlist w]
puts -nonewline $out $text
close $out
puts "the gate of metal_event_n takes $net on both inputs in $netlist"
