source scripts/write_pins.tcl

# FILES
if {$argc != 3} {
  puts stderr "usage: tclsh scripts/compare_pins.tcl BASE_PINS STRIP_PINS BASE_SIZING"
  exit 2
}
lassign $argv base_file strip_file sizing_file
foreach needed [list $base_file $strip_file $sizing_file] {
  if {![file readable $needed]} {
    puts "PINS cannot compare: $needed is missing"
    exit 1
  }
}
source $sizing_file
if {![info exists sizing(strip_depth)]} {
  puts "PINS cannot compare: $sizing_file gives no strip depth"
  exit 1
}
set depth $sizing(strip_depth)
set tolerance 0.0005                         ;# um, below the files' last digit

proc by_name {rows} {
  set pins [dict create]
  foreach row $rows {
    if {[llength $row] != 7} {
      puts "PINS cannot compare: unreadable row '[join $row ,]'"
      exit 1
    }
    set name [lindex $row 0]
    if {[dict exists $pins $name]} {
      puts "PINS cannot compare: $name has more than one shape"
      exit 1
    }
    dict set pins $name $row
  }
  return $pins
}
set base [by_name [read_pin_file $base_file]]
set strip [by_name [read_pin_file $strip_file]]

set differences 0
proc differ {message} {
  incr ::differences
  if {$::differences <= 20} {
    puts "DIFF $message"
  }
}
proc near {a b} {
  expr {abs($a - $b) <= $::tolerance}
}

# PINS BY NAME
# West, east and south pins keep layer, centre and size. North pins keep
# layer, x and size and drop by the strip's depth.
set counts [dict create W 0 E 0 S 0 N 0]
dict for {name row} $base {
  if {![dict exists $strip $name]} {
    differ "$name is missing from the strip"
    continue
  }
  lassign $row - side layer x y width height
  lassign [dict get $strip $name] - strip_side strip_layer strip_x strip_y strip_width strip_height
  if {$side ni {W E S N}} {
    differ "$name lies on no edge of the base ($side)"
    continue
  }
  set expected_y [expr {$side eq "N" ? $y - $depth : $y}]
  if {$strip_side ne $side || $strip_layer ne $layer || ![near $strip_x $x] || ![near $strip_y $expected_y]
      || ![near $strip_width $width] || ![near $strip_height $height]} {
    differ [format "%s: base %s %s (%s, %s) %sx%s, strip %s %s (%s, %s) %sx%s, expected y %.3f" $name \
              $side $layer $x $y $width $height $strip_side $strip_layer $strip_x $strip_y \
              $strip_width $strip_height $expected_y]
    continue
  }
  dict incr counts $side
}
dict for {name row} $strip {
  if {![dict exists $base $name]} {
    differ "$name is in the strip only"
  }
}

# NORTH ORDER
proc north_order {pins} {
  set north {}
  dict for {name row} $pins {
    if {[lindex $row 1] eq "N"} {
      lappend north [list $name [lindex $row 3]]
    }
  }
  lmap pin [lsort -real -index 1 $north] {lindex $pin 0}
}
set base_order [north_order $base]
set strip_order [north_order $strip]
for {set index 0} {$index < max([llength $base_order], [llength $strip_order])} {incr index} {
  if {[lindex $base_order $index] ne [lindex $strip_order $index]} {
    differ "north pin $index from the west is [lindex $base_order $index] in the base, [lindex $strip_order $index] in the strip"
    break
  }
}

# SUMMARY
puts [format "PINS %d in the base, %d in the strip, strip depth %.3f um" [dict size $base] [dict size $strip] $depth]
foreach {side label} {W "west, unchanged" E "east, unchanged" S "south, unchanged" N "north, moved by the depth"} {
  puts [format "PINS %4d %s" [dict get $counts $side] $label]
}
if {$differences > 0} {
  puts "PINS $differences differences"
  exit 1
}
puts "PINS the strip keeps the base's pins"
