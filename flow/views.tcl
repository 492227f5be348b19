source flow/settings.tcl
source scripts/write_pins.tcl
source flow/fill.tcl

# HAND-OFF VIEWS
# The views that an integrator takes from a finished revision, written into
# VIEW_DIR from final.odb. A session writes the views of one kind: VIEW_KIND
# "abstract" gives the LEF abstract, the pin file, the netlist and the
# constraints; VIEW_KIND "timing" gives the parasitics and the timing view of
# the one corner in VIEW_CORNER. Each corner has a session of its own, since
# with several corners loaded a corner's view can take another's delays.
set view_dir $::env(VIEW_DIR)
set kind $::env(VIEW_KIND)
if {$kind ni {abstract timing}} {
  error "VIEW_KIND must be abstract or timing, not $kind"
}
file mkdir $view_dir
read_db $build_dir/final.odb

if {$kind eq "abstract"} {
  # The abstract blocks every routing layer over the core but keeps the pins
  # open to the die edge; the grid's top straps stay as obstructions.
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_pin_file $view_dir/$design.pins.csv
  write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $view_dir/$design.v
  foreach sdc [list $func_sdc constraints/mld_shift.sdc] {
    file copy -force $sdc $view_dir/[file tail $sdc]
  }
  puts "VIEWS $variant abstract, pins, netlist and constraints in $view_dir"
  exit 0
}

# TIMING VIEW OF ONE CORNER
set view_corner $::env(VIEW_CORNER)
define_corners $view_corner
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set view [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${view_corner}_nldm_*.lib*]] 0]
    read_liberty -corner $view_corner $view
  }
}
foreach macro $macro_masters {
  read_liberty -corner $view_corner $platform_dir/lib/NLDM/$macro.lib
}

# The functional constraints without their input drivers: a driver on the
# clock ports would enter every arc of the view, and the integrator's own
# drivers take their place. A copy of the file is read for that.
set in [open $func_sdc]
set text [read $in]
close $in
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[string match set_driving_cell* [string trim $line]]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "no driver lines found in $func_sdc: the view's constraints would not differ from the layout's"
}
set view_sdc $view_dir/view_$view_corner.sdc
set out [open $view_sdc w]
puts $out [join $kept \n]
close $out
set ::clock_tree_built 1
read_sdc $view_sdc
file delete $view_sdc
set_propagated_clock [all_clocks]

# The view is timed on the parasitics as written, read back from the file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$view_corner.spef
read_spef $view_dir/${design}_$view_corner.spef
write_timing_model -library_name ${design}_$view_corner -corner $view_corner $view_dir/${design}_$view_corner.lib
puts "VIEWS $variant timing view at $view_corner in $view_dir"
