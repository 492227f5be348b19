# Arguments: a finished layout's DEF, the sizing file of the release it
# replaces, and the revision.
lassign $argv def_file sizing_file variant
foreach needed [list $def_file $sizing_file] {
  if {![file readable $needed]} {
    puts "OUTLINE cannot compare: $needed is missing"
    exit 1
  }
}
source $sizing_file
set width $sizing(die_width)
set height [expr {$variant eq "strip" ? $sizing(die_height) - $sizing(strip_depth) : $sizing(die_height)}]

# DIE OF THE DEF
set units ""
set die ""
set in [open $def_file]
while {[gets $in line] >= 0} {
  regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
}
close $in
if {$units eq "" || $die eq ""} {
  puts "OUTLINE cannot compare: no units or DIEAREA in $def_file"
  exit 1
}

lassign $die x0 y0 x1 y1
set measured [format "%.3f x %.3f um at (%.3f, %.3f)" [expr {($x1 - $x0) / double($units)}] \
                [expr {($y1 - $y0) / double($units)}] [expr {$x0 / double($units)}] [expr {$y0 / double($units)}]]
set expected [format "%.3f x %.3f um at (0.000, 0.000)" $width $height]
if {$measured ne $expected} {
  puts "OUTLINE $variant: die $measured, release 1.1's is $expected"
  exit 1
}
puts "OUTLINE $variant: die $measured, equal to release 1.1's"
