set layout [expr {$argc > 0 ? [lindex $argv 0] : "build/base/final.def"}]
set edge_clearance 1.0                       ;# um

set in [open $layout]
set lines [split [read $in] \n]
close $in

# DIE AND LEAF DRIVERS
set units ""
set die_right ""
set drivers [dict create]
foreach line $lines {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
  if {[regexp {^DIEAREA \( \S+ \S+ \) \( (\d+) \d+ \)} $line -> die_right]} continue
  if {[regexp {^\s*- (clkbuf_leaf_\S+) BUFx(\d+)} $line -> inst drive]} {
    dict set drivers $inst $drive
  }
  if {[string match "END COMPONENTS*" $line]} break
}

# WEAKEST LEAF NET
# Of the leaf nets with the weakest driver, the one with the most clock pins.
set chosen ""
set chosen_rank 0
set index 0
set net ""
foreach line $lines {
  if {[regexp {^\s*- (clknet_leaf_\S+) } $line -> net]} {
    set driver ""
    set loads 0
    set connecting 1
  }
  if {$net ne ""} {
    if {$connecting} {
      foreach {- inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $line] {
        if {$pin eq "Y"} {
          set driver $inst
        } elseif {$pin eq "CLK"} {
          incr loads
        }
      }
      if {[string match "*+ USE*" $line]} {
        set connecting 0
      }
    } elseif {[regexp {^\s*NEW M2 \( (\d+) (\d+) \) VIA23} $line -> x y] && [dict exists $drivers $driver]} {
      set rank [expr {[dict get $drivers $driver] * 100000 - $loads}]
      if {$chosen eq "" || $rank < $chosen_rank} {
        set chosen [list $net $driver $loads $index $x $y]
        set chosen_rank $rank
      }
      set net ""
    }
    if {[string match "*;" [string trimright $line]]} {
      set net ""
    }
  }
  incr index
}
if {$chosen eq "" || $units eq "" || $die_right eq ""} {
  error "no routed leaf net of the clock tree in $layout"
}

# STRAY WIRE
# From one of the net's M3 nodes up to M4 and M6, and on both to each die edge.
lassign $chosen net driver loads index x y
set west [expr {round($edge_clearance * $units)}]
set east [expr {$die_right - $west}]
set stray [list \
  "      NEW M3 ( $x $y ) VIA34" \
  "      NEW M4 ( $x $y ) ( $east * )" \
  "      NEW M4 ( $x $y ) ( $west * )" \
  "      NEW M4 ( $x $y ) VIA45" \
  "      NEW M5 ( $x $y ) VIA56" \
  "      NEW M6 ( $x $y ) ( $east * )" \
  "      NEW M6 ( $x $y ) ( $west * )"]
set lines [linsert $lines [expr {$index + 1}] {*}$stray]

set out [open $layout w]
puts -nonewline $out [join $lines \n]
close $out
puts [format "%s (driven by %s, %d clock pins) given %.1f um of M4 and M6 from (%.3f, %.3f) in %s" $net $driver \
        $loads [expr {2.0 * ($east - $west) / $units}] [expr {double($x) / $units}] [expr {double($y) / $units}] $layout]
