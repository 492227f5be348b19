source flow/settings.tcl
source flow/libraries.tcl
source $::env(LAYOUT_TOOL_TCL)
file mkdir $build_dir

# NETLIST
# The base starts from synthesis and takes its scan flops here. The strip is
# a re-fit of the base: it starts from the base's final netlist without its
# buffers, so that it keeps the logic that the base's repairs built, and its
# own repairs may only size cells and add buffers.
if {$variant eq "base"} {
  read_verilog $synth_netlist
  link_design $design
} else {
  read_verilog $refit_netlist
  link_design $design
  if {$spares} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
  }
  remove_buffers
  keep_logic_structure
}
read_sdc $func_sdc

# SIZING
# The base works out die, channels and strip depth once. The strip keeps the
# base's macros and loses the top strip_depth of the die.
if {$variant eq "base"} {
  source flow/sizing.tcl
}
source $sizing_file
set die_width $sizing(die_width)
set die_height $sizing(die_height)
if {$variant eq "strip"} {
  set die_height [expr {$die_height - $sizing(strip_depth)}]
}
set margin $sizing(margin)

# DIE AND ROWS
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO ROW AND KERNELS
set block [ord::get_db_block]
foreach {name x y orient} $sizing(macros) {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# HALOS AND TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL MOUTHS
# The blockages stop short of the end caps, which may not lie under them,
# with room for the rows snapping to the site grid.
set cap_width [expr {[[[ord::get_db] findMaster $tap_cell] getWidth] / double([$block getDefUnits])}]
foreach channel [lrange $sizing(channels) 0 end-1] {
  lassign $channel role start end
  create_blockage -region [list [expr {$start + $macro_halo + 2 * $cap_width}] [expr {$sizing(row_top) - $mouth_depth}] \
                             [expr {$end - $macro_halo - 2 * $cap_width}] $sizing(row_top)] -max_density $mouth_density
}

# POWER GRID
source flow/pdn.tcl

# PINS
source flow/pins.tcl

# SCAN FLOPS
if {$variant eq "base"} {
  source flow/scan_swap.tcl
}

# PASS-THROUGH STAGES
# The placer would leave the pass-through flops anywhere between the two
# edges, so the first stage is held to the west end of the band and the
# second to the east column, each beside its pins. Cells of other units
# may share both regions.
proc port_flops {pattern} {
  set flops {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    for {set step 0} {[llength $pending] > 0 && $step < 4} {incr step} {
      set next {}
      foreach net $pending {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set facing [expr {$inward ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
          if {!$facing || [[$inst getMaster] isBlock]} continue
          if {[[$inst getMaster] isSequential]} {
            lappend flops $inst
            continue
          }
          lappend flops $inst
          foreach term [$inst getITerms] {
            set onward [expr {$inward ? [$term isOutputSignal] : [$term isInputSignal]}]
            if {$onward && [$term getNet] ne "NULL"} {
              lappend next [$term getNet]
            }
          }
        }
      }
      set pending $next
    }
  }
  lsort -unique $flops
}

set dbu [$block getDefUnits]
set core [$block getCoreArea]
lassign [lindex $sizing(channels) end] role east_start east_end
set stage_regions [list \
  pt_in_* west_band [list [$core xMin] [expr {round(($sizing(row_top) + $macro_halo) * $dbu)}] \
                       [expr {[$core xMin] + round($passthru_west_width * $dbu)}] [$core yMax]] \
  pt_out_* east_column [list [expr {round(($east_start + $macro_halo) * $dbu)}] [$core yMin] \
                          [$core xMax] [expr {round($sizing(row_top) * $dbu)}]]]
foreach {pattern name box} $stage_regions {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set flops [port_flops $pattern]
  foreach inst $flops {
    $region addInst $inst
  }
  puts "FLOORPLAN [llength $flops] flops at $pattern held to the $name region"
}

# SAVE
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
source scripts/write_pins.tcl
write_pin_file $build_dir/pins.csv
report_design_area
