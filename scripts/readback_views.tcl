source flow/settings.tcl
source scripts/write_pins.tcl

# Arguments come from the environment: the step, its corner and mode, the
# views and a scratch folder.
set step $::env(READBACK_STEP)
if {$step ni {macro pins netlist layout budgets}} {
  error "READBACK_STEP must be macro, pins, netlist, layout or budgets, not $step"
}
if {$step ne "pins"} {
  set readback_corner $::env(READBACK_CORNER)
}
if {$step in {layout budgets}} {
  set readback_mode $::env(READBACK_MODE)
  if {$readback_mode ni {func shift}} {
    error "READBACK_MODE must be func or shift, not $readback_mode"
  }
}
set readback_dir $::env(READBACK_DIR)
if {[info exists ::env(LAYOUT_DIR)]} {
  set build_dir $::env(LAYOUT_DIR)
}
set view_dir $build_dir/views
if {[info exists ::env(READBACK_VIEW_DIR)] && $::env(READBACK_VIEW_DIR) ne ""} {
  set view_dir $::env(READBACK_VIEW_DIR)
}
file mkdir $readback_dir

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavors {set lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set pin_file $view_dir/$design.pins.csv
set tolerance 0.0005                         ;# um, below the pin file's last digit

proc require {files} {
  foreach needed $files {
    if {![file readable $needed]} {
      error "cannot read back: $needed is missing"
    }
  }
}

proc figure {key text} {
  puts "READBACK $key: $text"
}

proc read_kit_liberty {corner} {
  foreach vt $::vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    }
  }
}

proc read_kit_libraries {corner} {
  read_kit_liberty $corner
  foreach macro $::macro_masters {
    read_liberty $::platform_dir/lib/NLDM/$macro.lib
  }
}

# PIN GEOMETRY
# Rows of name, side, layer, centre and size, as in the pin file. The side
# is the edge of the outline that the shape touches.
proc pin_row {name layer box width height} {
  lassign $box x0 y0 x1 y1
  if {$x0 <= 0} {
    set side W
  } elseif {$x1 >= $width} {
    set side E
  } elseif {$y0 <= 0} {
    set side S
  } elseif {$y1 >= $height} {
    set side N
  } else {
    set side inside
  }
  list $name $side $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]
}

# Compares rows with the pin file and returns the count that agree.
proc compare_with_pin_file {rows label} {
  set expected [dict create]
  foreach row [read_pin_file $::pin_file] {
    dict set expected [lindex $row 0] $row
  }
  set agree 0
  set shown 0
  foreach row $rows {
    lassign $row name side layer x y width height
    if {![dict exists $expected $name]} {
      puts "DIFF $label: $name is not in the pin file"
      continue
    }
    lassign [dict get $expected $name] - file_side file_layer file_x file_y file_width file_height
    set same [expr {$side eq $file_side && $layer eq $file_layer}]
    foreach {a b} [list $x $file_x $y $file_y $width $file_width $height $file_height] {
      if {abs($a - $b) > $::tolerance} {
        set same 0
      }
    }
    if {$same} {
      incr agree
    } elseif {[incr shown] <= 10} {
      puts [format "DIFF %s: %s %s %s (%.3f, %.3f) %.3fx%.3f, pin file %s" $label $name $side $layer \
              $x $y $width $height [join [dict get $expected $name] ,]]
    }
  }
  if {[llength $rows] != [dict size $expected]} {
    puts "DIFF $label: [llength $rows] pins against [dict size $expected] in the pin file"
  }
  return $agree
}

# PORT ARCS
# With propagated clocks, the arrival at an output and the required times
# at an input, counted from the clock edge at its port. The top of the
# macro step and the netlist give the same figures where the views agree.
proc port_arcs {} {
  foreach port {m_axis_tdata[0] prdata[0]} {
    foreach side {max min} {
      set path [find_timing_paths -to [get_ports $port] -path_delay $side]
      if {$path eq ""} {
        error "no $side path to $port"
      }
      set time($side) [get_property $path arrival]
    }
    figure output [format "%s arrives %.2f ps late and %.2f ps early" $port $time(max) $time(min)]
  }
  foreach port {s_axis_tdata[0] paddr[2]} {
    foreach side {max min} {
      set path [find_timing_paths -through [get_ports $port] -path_delay $side]
      if {$path eq ""} {
        error "no $side path from $port"
      }
      set time($side) ""
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $port} {
          set time($side) [get_property $point required]
        }
      }
      if {$time($side) eq ""} {
        error "the $side path from $port does not pass its port"
      }
    }
    figure input [format "%s is required by %.2f ps late and from %.2f ps early" $port $time(max) $time(min)]
  }
}

proc worst_slack {side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $side path to time"
  }
  return $worst
}

# PORT SLACKS
# The worst setup and hold slack at every port that is timed, as rows of
# port, side, clock and slack in ps. The clock is the one of the port's own
# budget, and "none" for the reset pins' bound.
proc port_slacks {} {
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach side {max min} {
      if {$input} {
        set path [find_timing_paths -from $port -path_delay $side]
      } else {
        set path [find_timing_paths -to $port -path_delay $side]
      }
      if {$path eq ""} continue
      set clock [get_property $path [expr {$input ? "startpoint_clock" : "endpoint_clock"}]]
      set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
      lappend rows [list $name $side $clock [format %.3f [get_property $path slack]]]
    }
  }
  return $rows
}

# PIN FILE AGAINST THE FINAL DEF
if {$step eq "pins"} {
  require [list $tech_lef $pin_file $build_dir/final.def]
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $build_dir/final.def
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set die [$block getDieArea]
  set width [expr {[$die dx] / $dbu}]
  set height [expr {[$die dy] / $dbu}]

  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set box [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {$value / $dbu}}]
        lappend rows [pin_row [$bterm getName] [[$shape getTechLayer] getName] $box $width $height]
      }
    }
  }
  figure def [format "%s, die %.3f x %.3f um, %d signal pin shapes" [file tail $build_dir/final.def] $width $height \
                [llength $rows]]
  set agree [compare_with_pin_file $rows DEF]
  figure pinfile "$agree of [llength $rows] DEF pins agree with the pin file in name, side, layer, centre and size"
  if {$agree != [llength $rows] || $agree != [llength [read_pin_file $pin_file]]} {
    error "the pin file and the final DEF differ"
  }
  puts "READBACK pins complete"
  exit 0
}

# NETLIST AND SPEF
# Timed as the layout's stage reports do it, with propagated clocks and the
# port budgets counted from the register nearest the mean arrival.
if {$step eq "netlist"} {
  set view_sdc $view_dir/mld_func_$readback_corner.sdc
  require [list $view_dir/$design.v $view_sdc $view_dir/${design}_$readback_corner.spef]
  read_kit_libraries $readback_corner
  read_verilog $view_dir/$design.v
  if {![link_design -no_black_boxes $design]} {
    error "$design.v does not link from the kit's views"
  }
  set cells [get_cells *]
  set macros [get_cells -filter {ref_name =~ fakeram*}]
  figure netlist "[llength $cells] instances, [llength $macros] of them SRAMs, linked with no empty cell"

  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  read_spef $view_dir/${design}_$readback_corner.spef

  # Drivers left out of the SPEF must drive nothing, like the spare carry
  # outputs of adders and the unused SRAM outputs.
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    incr unannotated
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  figure spef "[file tail $view_dir/${design}_$readback_corner.spef]: $unannotated drivers without parasitics, [llength $loaded] of them with loads"
  if {[llength $loaded]} {
    error "the SPEF misses loaded nets, such as [lrange $loaded 0 4]"
  }

  figure slack [format "worst setup %+.2f ps, worst hold %+.2f ps at %s" [worst_slack max] [worst_slack min] $readback_corner]
  port_arcs
  report_checks -through [get_ports {s_axis_tdata[0]}] -format full_clock -digits 2
  report_checks -to [get_ports {m_axis_tdata[0]}] -format full_clock -digits 2
  puts "READBACK netlist complete"
  exit 0
}

# LAYOUT'S OWN PORT TIMING
# The finished layout on its own extraction at the corner, under the
# committed constraints of the mode, read after the parasitics as sign-off
# reads them. Its port slacks are the reference for the budgets step.
if {$step eq "layout"} {
  set reference $readback_dir/layout_${readback_mode}_$readback_corner.slacks
  file delete $reference
  set layout_db $build_dir/final.odb
  set layout_sdc [dict get [dict create func $func_sdc shift $shift_sdc] $readback_mode]
  require [list $layout_db $layout_sdc]
  read_db $layout_db
  read_kit_libraries $readback_corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $readback_dir/layout_${readback_mode}_$readback_corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set ::clock_tree_built 1
  read_sdc $layout_sdc
  set_propagated_clock [all_clocks]

  set rows [port_slacks]
  set out [open $reference w]
  foreach row $rows {
    puts $out [join $row]
  }
  close $out
  figure reference "[file tail $layout_db] under $layout_sdc at $readback_corner, [llength $rows] port slacks"
  puts "READBACK layout complete"
  exit 0
}

# BUDGETS WITHOUT THE SIGN-OFF PROCEDURES
# The views' constraints of the mode, in a session that never sources the
# sign-off procedures, on the netlist and its SPEF, against the layout's own
# port slacks. Where the views are right, both sides time the same cells on
# the same extraction from the same reference pins. They then differ only in
# the timer's last digits and the rounding of the figures to 0.001 ps, which
# the tolerance covers. A reference moved to another register moves the
# slacks by the difference of the two arrivals, picoseconds at hold.
set slack_tolerance 0.01                     ;# ps
if {$step eq "budgets"} {
  set view_sdc $view_dir/mld_${readback_mode}_$readback_corner.sdc
  set reference $readback_dir/layout_${readback_mode}_$readback_corner.slacks
  require [list $view_dir/$design.v $view_sdc $view_dir/${design}_$readback_corner.spef $reference]

  set in [open $view_sdc]
  set text [read $in]
  close $in
  foreach {pattern what} {{(?n)^\s*source\s} "a source line" at_mean_arrival at_mean_arrival \
                            mean_clock_arrival mean_clock_arrival /opt/signoff /opt/signoff} {
    if {[regexp $pattern $text]} {
      error "[file tail $view_sdc] holds $what, so it does not stand alone"
    }
  }

  read_kit_libraries $readback_corner
  read_verilog $view_dir/$design.v
  if {![link_design -no_black_boxes $design]} {
    error "$design.v does not link from the kit's views"
  }
  read_sdc $view_sdc
  set procedures [concat [info commands at_mean_arrival] [info commands mean_clock_arrival] \
                    [namespace children :: ::clock_arrival]]
  if {[llength $procedures]} {
    error "the session has the sign-off procedures $procedures"
  }
  set_propagated_clock [all_clocks]
  read_spef $view_dir/${design}_$readback_corner.spef
  set references {}
  foreach {- clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    lappend references "$clock $pin"
  }
  figure sdc "[file tail $view_sdc] read with no sign-off procedure, reference pins [join [lsort -unique $references] {, }]"

  # Slacks by clock and direction
  set expected [dict create]
  set in [open $reference]
  foreach line [split [string trim [read $in]] \n] {
    lassign $line name side clock slack
    dict set expected "$name $side" [list $clock $slack]
  }
  close $in
  set rows [port_slacks]
  set largest 0.0
  set failed 0
  set groups [dict create]
  foreach row $rows {
    lassign $row name side clock slack
    set direction [expr {[get_property [get_ports $name] direction] eq "input" ? "inputs" : "outputs"}]
    dict lappend groups "$clock $direction" $side $slack
    if {![dict exists $expected "$name $side"]} {
      if {[incr failed] <= 10} {
        puts "DIFF $name: $side slack $slack ps on $clock, untimed on the layout"
      }
      continue
    }
    lassign [dict get $expected "$name $side"] layout_clock layout_slack
    dict unset expected "$name $side"
    set difference [expr {abs($slack - $layout_slack)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $slack_tolerance || $clock ne $layout_clock} {
      if {[incr failed] <= 10} {
        puts [format "DIFF %s: %s slack %+.3f ps on %s, layout %+.3f ps on %s" $name $side $slack $clock \
                $layout_slack $layout_clock]
      }
    }
  }
  foreach key [dict keys $expected] {
    if {[incr failed] <= 10} {
      puts "DIFF [lindex $key 0]: [lindex $key 1] slack on the layout, untimed in the read back"
    }
  }

  foreach group [lsort [dict keys $groups]] {
    set parts {}
    foreach {side label} {max setup min hold} {
      set slacks [lmap {row_side slack} [dict get $groups $group] {
        if {$row_side ne $side} continue
        set slack
      }]
      if {[llength $slacks]} {
        lappend parts [format "%d %s from %+.2f ps" [llength $slacks] $label [tcl::mathfunc::min {*}$slacks]]
      }
    }
    figure ports "$group, [join $parts {, }]"
  }
  figure budgets [format "%s at %s, %d port slacks, %d apart from the layout's own, largest difference %.3f ps,\
                          tolerance %.2f ps" $readback_mode $readback_corner [llength $rows] $failed $largest \
                    $slack_tolerance]
  if {$failed} {
    error "$failed port slacks differ from the layout's own timing under the committed constraints"
  }
  puts "READBACK budgets complete"
  exit 0
}

# BLOCK AS A MACRO
set view_sdc $view_dir/mld_func_$readback_corner.sdc
require [list $tech_lef $pin_file $view_dir/$design.lef $view_dir/${design}_$readback_corner.lib $view_sdc]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $view_dir/$design.lef
read_kit_liberty $readback_corner
read_liberty $view_dir/${design}_$readback_corner.lib

set db [ord::get_db]
set master [$db findMaster $design]
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set block_width [expr {[$master getWidth] / $dbu}]
set block_height [expr {[$master getHeight] / $dbu}]

# LEF PINS
set rows {}
set supply_shapes [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict lappend supply_shapes "[$mterm getName] $layer" $shape
        continue
      }
      set box [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {$value / $dbu}}]
      lappend rows [pin_row [$mterm getName] $layer $box $block_width $block_height]
    }
  }
}
set obstructed [lsort -unique [lmap shape [$master getObstructions] {[$shape getTechLayer] getName}]]
figure lef [format "%s %s, %.3f x %.3f um, %d signal pins, supplies %s, obstructions on %s" \
              [$master getName] [$master getType] $block_width $block_height [llength $rows] \
              [join [lmap {key shapes} $supply_shapes {format "%s x%d" $key [llength $shapes]}] ", "] \
              [join $obstructed " "]]
set agree [compare_with_pin_file $rows LEF]
figure pinfile "$agree of [llength $rows] LEF pins agree with the pin file in name, side, layer, centre and size"
if {$agree != [llength $rows] || $agree != [llength [read_pin_file $pin_file]]} {
  error "the pin file and the LEF abstract differ"
}

# LIBERTY PINS
set lib_cell [get_lib_cells ${design}_$readback_corner/$design]
set matched 0
foreach row $rows {
  set lib_pin [get_lib_pins -quiet ${design}_$readback_corner/$design/[lindex $row 0]]
  set mterm [$master findMTerm [lindex $row 0]]
  if {$lib_pin ne "" && [string tolower [$mterm getIoType]] eq [get_property $lib_pin direction]} {
    incr matched
  }
}
figure liberty [format "%s: %d of %d LEF pins found with the same direction, area %.2f um2 against an outline of %.2f um2" \
                  ${design}_$readback_corner $matched [llength $rows] [get_property $lib_cell area] \
                  [expr {$block_width * $block_height}]]
if {$matched != [llength $rows]} {
  error "the Liberty view and the LEF abstract name different pins"
}

# TOP LEVEL
# One instance of the block, every port tied to a top port of the same name.
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend bits $bus $bit
  } else {
    set bus $name
    dict set bits $bus {}
  }
  dict set directions $bus [expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}]
}
set ports [lsort [dict keys $bits]]
set top_file $readback_dir/readback_top_$readback_corner.v
set out [open $top_file w]
puts $out "module readback_top ([join $ports {, }]);"
foreach port $ports {
  set range ""
  if {[llength [dict get $bits $port]]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $port]]:[tcl::mathfunc::min {*}[dict get $bits $port]]\] "
  }
  puts $out "  [dict get $directions $port] $range$port;"
}
puts $out "\n  $design u_block ("
puts $out [join [lmap port $ports {format "    .%s(%s)" $port $port}] ",\n"]
puts $out "  );\nendmodule"
close $out
read_verilog $top_file
link_design readback_top

# DIE AND PLACEMENT
# A margin of 19.2 um, a multiple of the M4 to M7 track pitches, puts every
# pin of the block on a track of the platform's grid.
set margin 19.2
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
set block [ord::get_db_block]
set inst [$block findInst u_block]
$inst setPlacementStatus FIRM                ;# FIXED in DEF
set box [$inst getBBox]
figure placed [format "u_block %s at (%.3f, %.3f) to (%.3f, %.3f) um, %s, in a die of %.3f x %.3f um" \
                 [$inst getOrient] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                 [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getPlacementStatus] \
                 $die_width $die_height]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set joined {}
foreach supply {VDD VSS} {
  set iterm [$inst findITerm $supply]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $supply} {
    lappend joined $supply
  }
}
figure supplies "[join $joined { and }] of u_block joined to the top's nets"
if {[llength $joined] != 2} {
  error "the block's supply pins do not join the top's supplies"
}

# TOP PINS
place_pins -hor_layers M4 -ver_layers M5

# PIN ACCESS AND TRACKS
pin_access
set accessed 0
set on_track 0
set signal_pins 0
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  if {[llength [$iterm getPrefAccessPoints]] > 0} {
    incr accessed
  }
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  set pin_box [$iterm getBBox]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set tracks [$grid getGridY]
  } else {
    set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set tracks [$grid getGridX]
  }
  if {$centre in $tracks} {
    incr on_track
  }
}
figure access "$accessed of $signal_pins block pins have an access point"
figure tracks "$on_track of $signal_pins block pins are centred on a track of the top"
if {$accessed != $signal_pins} {
  error "the router finds no access to [expr {$signal_pins - $accessed}] block pins"
}
if {$on_track != $signal_pins} {
  error "[expr {$signal_pins - $on_track}] block pins lie off the tracks"
}

# CLOCK INSERTION OF THE MODEL
# The reference pins of the block's constraints lie inside the block, which
# the model hides, so the top reads a copy without them. Its budgets then
# count from the clock edge, as the block's constraints do before the tree.
set in [open $view_sdc]
set text [read $in]
close $in
set top_sdc $readback_dir/top_func_$readback_corner.sdc
set out [open $top_sdc w]
puts -nonewline $out [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text ""]
close $out
read_sdc $top_sdc
set insertion {}
foreach clock {clk pclk} {
  sta::with_output_to_variable text {report_clock_latency -include_internal_latency -clock $clock}
  if {![regexp {([0-9.]+)\s+([0-9.]+) latency} $text -> early late]} {
    error "no insertion delay of $clock in the timing view"
  }
  lappend insertion [format "%s %.2f to %.2f ps" $clock $early $late]
}
figure insertion [join $insertion ", "]

# IDEAL CLOCKS
# The block's own constraints at a top that adds nothing to its ports. With
# ideal clocks the model's insertion is taken off at the clock pins, so the
# port budgets count from the registers, as the block's constraints do.
sta::with_output_to_variable text {report_check_types -min_period -verbose}
if {![regexp {\-([0-9.]+)\s+min period} $text -> period]} {
  error "the timing view gives no minimum period"
}
set clock_period [get_property [get_clocks clk] period]
figure period [format "clk %.2f ps in the model, %+.2f ps against the %.0f ps period" $period \
                 [expr {$clock_period - $period}] $clock_period]
figure ideal [format "worst setup %+.2f ps, worst hold %+.2f ps at the top" [worst_slack max] [worst_slack min]]
report_checks -through [get_pins {u_block/s_axis_tdata[0]}] -format full_clock -digits 2
report_checks -through [get_pins {u_block/s_axis_tdata[0]}] -path_delay min -format full_clock -digits 2
report_checks -to [get_ports {m_axis_tdata[0]}] -format full_clock -digits 2

# PROPAGATED CLOCKS
set_propagated_clock [all_clocks]
port_arcs
puts "READBACK macro complete"
