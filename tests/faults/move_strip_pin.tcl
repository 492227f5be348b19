set pin_file [expr {$argc > 0 ? [lindex $argv 0] : "build/strip/pins.csv"}]
set shift 0.5

set in [open $pin_file]
set lines [split [read $in] \n]
close $in

# FIRST WEST PIN
set moved ""
set index 0
foreach line $lines {
  lassign [split $line ,] name side layer x y width height
  if {$side eq "W"} {
    lset lines $index [join [list $name $side $layer $x [format %.3f [expr {$y + $shift}]] $width $height] ,]
    set moved $name
    break
  }
  incr index
}
if {$moved eq ""} {
  error "no west pin in $pin_file"
}

set out [open $pin_file w]
puts -nonewline $out [join $lines \n]
close $out
puts "pin $moved moved $shift um north in $pin_file"
