set layout [lindex $argv 0]
set part [expr {$argc > 1 ? [lindex $argv 1] : "top"}]

set in [open $layout]
set text [read $in]
close $in

# TREE TOP OR LEAVES
# The scan_en tree's driver and upper levels, or with "leaves" its leaves,
# become the smallest buffer, so their wires slew far past the tree's bound.
set count 0
set pattern [expr {$part eq "leaves" ? {- (scan_en_tree_0_\d+) (BUFx\S+_ASAP7_75t_R) } :
                   {- (scan_en_driver\S*|scan_en_tree_[1-9]_\d+) (BUFx\S+_ASAP7_75t_R) }}]
foreach {match name cell} [regexp -all -inline -- $pattern $text] {
  set text [string map [list $match "- $name BUFx2_ASAP7_75t_R "] $text]
  incr count
}
if {$count == 0} {
  error "no scan_en tree buffers in $layout"
}

set out [open $layout w]
puts -nonewline $out $text
close $out
puts "$count scan_en tree buffers made BUFx2 in $layout"
