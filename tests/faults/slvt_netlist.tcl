set netlist [expr {$argc > 0 ? [lindex $argv 0] : "build/base/scan.v"}]
set share 0.30

set in [open $netlist]
set lines [split [read $in] \n]
close $in

# COUNT
set cell_pattern {^(\s*[A-Za-z0-9]+_ASAP7_75t_)(R|L|SL)(\s.*)$}
set cells 0
set slvt 0
foreach line $lines {
  if {[regexp $cell_pattern $line -> head flavor tail] && ![regexp {^\s*(TAPCELL|FILLER|DECAP)} $head]} {
    incr cells
    if {$flavor eq "SL"} {
      incr slvt
    }
  }
}

# RENAME FROM THE TOP
set wanted [expr {int(ceil($share * $cells))}]
set renamed 0
set index 0
foreach line $lines {
  if {$slvt >= $wanted} break
  if {[regexp $cell_pattern $line -> head flavor tail] && $flavor ne "SL"
      && ![regexp {^\s*(TAPCELL|FILLER|DECAP)} $head]} {
    lset lines $index "${head}SL$tail"
    incr slvt
    incr renamed
  }
  incr index
}

set out [open $netlist w]
puts -nonewline $out [join $lines \n]
close $out
puts [format "%d cells renamed to SLVT in %s, %d of %d now SLVT" $renamed $netlist $slvt $cells]
