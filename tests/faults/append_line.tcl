set path [lindex $argv 0]
set out [open $path a]
puts $out "# a line that the released file does not hold"
close $out
puts "a line appended to $path"
