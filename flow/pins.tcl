source scripts/write_pins.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDefUnits])}]

# FIXED PINS
# A grade that drops in for a released revision takes every pin's layer,
# place and size from that revision's pin file.
if {[info exists fixed_pin_file]} {
  foreach row [read_pin_file $fixed_pin_file] {
    lassign $row name side layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }
  return
}

# STRIP
# Pins keep the base's layers and places, and the north pins follow the
# edge down by the strip's depth.
if {$variant eq "strip"} {
  foreach row [read_pin_file $base_pin_file] {
    lassign $row name side layer x y width height
    if {$side eq "N"} {
      set y [expr {$y - $sizing(strip_depth)}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }
  return
}

# FREE TRACKS
# A pin keeps clear of the supply straps on its layer, so that its wire
# can leave along the track.
proc free_tracks {layer horizontal} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set keepout [expr {[[$::tech findLayer $layer] getSpacing] * 3}]
  set straps {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
        if {$horizontal} {
          lappend straps [list [expr {[$shape yMin] - $keepout}] [expr {[$shape yMax] + $keepout}]]
        } else {
          lappend straps [list [expr {[$shape xMin] - $keepout}] [expr {[$shape xMax] + $keepout}]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    set clear 1
    foreach strap $straps {
      if {$track >= [lindex $strap 0] && $track <= [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free [expr {$track / $::dbu}]
    }
  }
  return $free
}

foreach layer [concat $pin_side_layers $pin_end_layers] {
  set horizontal [expr {$layer in $pin_side_layers}]
  set tracks($layer) [free_tracks $layer $horizontal]
}

proc nearest_track {side layer target} {
  set best ""
  foreach track $::tracks($layer) {
    if {[info exists ::taken($side,$layer,$track)]} continue
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  if {$best eq ""} {
    error "no free $layer track near $target"
  }
  set ::taken($side,$layer,$best) 1
  return $best
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  lsort -dictionary -unique $names
}

# WEST AND EAST
# The pass-through bits sit at the same heights on both edges, from the
# bottom up, and the stream ports take the rest of each edge. Beside the
# macro row only M6 is clear of the macros.
set span_low $margin
set span_high [expr {$sizing(die_height) - $sizing(strip_depth) - $pin_top_clearance}]
set row_limit [expr {$sizing(row_top) + $macro_halo}]
set half_length [expr {$pin_length / 2}]

set west [concat [port_names {pt_in_data*}] [port_names pt_in_valid] [port_names {s_axis_tdata*}] \
            [port_names {s_axis_tlast s_axis_tuser s_axis_tvalid s_axis_tready}]]
set east_lower [concat [port_names {pt_out_data*}] [port_names pt_out_valid]]
set east_upper [concat [port_names {m_axis_tdata*}] \
                  [port_names {m_axis_tlast m_axis_tuser m_axis_tvalid m_axis_tready}]]
set side_pitch [expr {($span_high - $span_low) / [llength $west]}]
set upper_low [expr {$span_low + [llength $east_lower] * $side_pitch}]
set upper_pitch [expr {($span_high - $upper_low) / [llength $east_upper]}]

set placements {}
set index 0
foreach name $west {
  lappend placements $name W [expr {$span_low + ($index + 0.5) * $side_pitch}] $index
  incr index
}
set index 0
foreach name $east_lower {
  lappend placements $name E [expr {$span_low + ($index + 0.5) * $side_pitch}] $index
  incr index
}
foreach name $east_upper {
  lappend placements $name E [expr {$upper_low + ($index - [llength $east_lower] + 0.5) * $upper_pitch}] $index
  incr index
}
foreach {name side target index} $placements {
  if {$target < $row_limit} {
    set layer $pin_row_layer
  } else {
    set layer [lindex $pin_side_layers [expr {$index % 2}]]
  }
  set y [nearest_track $side $layer $target]
  set width [expr {[[$tech findLayer $layer] getWidth] / $dbu}]
  set x [expr {$side eq "W" ? $half_length : $sizing(die_width) - $half_length}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_length $width]
}

# NORTH
# Line parameters sit above the middle of the band, over the geometry unit.
set north [concat [port_names lp_valid] [port_names {lp_data*}] [port_names lp_ready]]
set start [expr {$sizing(die_width) / 2 - ([llength $north] - 1) * $north_pin_pitch / 2}]
set index 0
foreach name $north {
  set layer [lindex $pin_end_layers [expr {$index % 2}]]
  set x [nearest_track N $layer [expr {$start + $index * $north_pin_pitch}]]
  set width [expr {[[$tech findLayer $layer] getWidth] / $dbu}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$sizing(die_height) - $half_length}]] \
    -pin_size [list $width $pin_length]
  incr index
}

# SOUTH
# Each group sits in the mouth of one channel.
foreach {channel patterns} $south_pin_groups {
  lassign [lindex $sizing(channels) $channel] role channel_start channel_end
  set names [port_names $patterns]
  set start [expr {($channel_start + $channel_end) / 2 - ([llength $names] - 1) * $south_pin_pitch / 2}]
  set index 0
  foreach name $names {
    set layer [lindex $pin_end_layers [expr {$index % 2}]]
    set x [nearest_track S $layer [expr {$start + $index * $south_pin_pitch}]]
    set width [expr {[[$tech findLayer $layer] getWidth] / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $x $half_length] -pin_size [list $width $pin_length]
    incr index
  }
}

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}
