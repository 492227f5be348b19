source flow/settings.tcl
source scripts/write_pins.tcl
source scripts/write_spares.tcl
source flow/fill.tcl

# HAND-OFF VIEWS
# The views that an integrator takes from a finished revision, written into
# VIEW_DIR from final.odb. A session writes the views of one kind: VIEW_KIND
# "abstract" gives the LEF abstract, the pin file and the netlist; VIEW_KIND
# "timing" gives the parasitics and the timing view of the one corner in
# VIEW_CORNER; VIEW_KIND "constraints" gives the constraints of the mode in
# VIEW_MODE at that corner. Each corner has a session of its own, since with
# several corners loaded a corner's view can take another's delays.
if {[info exists ::env(LAYOUT_DIR)]} {
  set build_dir $::env(LAYOUT_DIR)
}
set view_dir $::env(VIEW_DIR)
set kind $::env(VIEW_KIND)
if {$kind ni {abstract timing constraints}} {
  error "VIEW_KIND must be abstract, timing or constraints, not $kind"
}
file mkdir $view_dir
read_db $build_dir/final.odb

if {$kind eq "abstract"} {
  # The abstract blocks every routing layer over the core but keeps the pins
  # open to the die edge; the grid's top straps stay as obstructions.
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_pin_file $view_dir/$design.pins.csv
  write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $view_dir/$design.v
  if {$spares} {
    puts "VIEWS $variant [write_spare_file $view_dir/$design.spares.csv] spare and revision cells listed"
  }
  puts "VIEWS $variant abstract, pins and netlist in $view_dir"
  exit 0
}

# LIBRARIES OF ONE CORNER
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

# CONSTRAINTS OF ONE MODE
# The layout's constraints find the reference pin of their port budgets with
# the sign-off procedure at_mean_arrival, which an integrator does not have.
# They are read here as sign-off reads them, after the parasitics of this
# corner, and written out with the pin that the procedure returned. A pin is
# written rather than a latency, so that a timer takes its late arrival for
# setup and its early one for hold, exactly as in the block's own timing.
# The pin nearest the mean moves between corners, so each corner gets a file.
if {$kind eq "constraints"} {
  set view_mode $::env(VIEW_MODE)
  set mode_sdc [dict create func $func_sdc shift $shift_sdc]
  if {![dict exists $mode_sdc $view_mode]} {
    error "VIEW_MODE must be one of [dict keys $mode_sdc], not $view_mode"
  }
  set sdc [dict get $mode_sdc $view_mode]

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $view_dir/constraints_${view_mode}_$view_corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set ::clock_tree_built 1
  read_sdc $sdc

  # RESOLVED TEXT
  # Each "set NAME [at_mean_arrival CLOCK]" is dropped and every {*}$NAME
  # takes the words that NAME held after the file was read.
  set in [open $sdc]
  set lines [split [string trimright [read $in]] \n]
  close $in
  set kept {}
  set references [dict create]
  foreach line $lines {
    set trimmed [string trim $line]
    if {[regexp {^source\s+(\S+)$} $trimmed -> sourced]} {
      if {![string match /opt/signoff/* $sourced]} {
        error "$sdc sources $sourced, which the views do not carry"
      }
      while {[llength $kept] && [regexp {^\s*#} [lindex $kept end]] && ![regexp {^# [A-Z0-9 -]+$} [lindex $kept end]]} {
        set kept [lrange $kept 0 end-1]
      }
      lappend kept "# Port delays count from the clock pin of the register nearest the mean clock arrival at"
      lappend kept "# $view_corner on the $variant layout, written out as reference pin. A timer takes the pin's late"
      lappend kept "# arrival for setup and its early one for hold, as sign-off does. It holds at $view_corner only."
      continue
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $trimmed -> name clock]} {
      set words [set ::$name]
      if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "at_mean_arrival $clock gave no reference pin ($words): the clock tree is not timed"
      }
      set pin [get_full_name [lindex $words 3]]
      dict set references $name [list [lindex $words 1] $pin]
      puts "VIEWS $variant $view_mode $view_corner $clock reference pin $pin"
      continue
    }
    dict for {name reference} $references {
      lassign $reference clock pin
      set line [string map [list "{*}\$$name " "-clock $clock -reference_pin \[get_pins {$pin}\] "] $line]
    }
    lappend kept $line
  }

  set text [join $kept \n]
  foreach {pattern what} {{(?n)^\s*source\s} "a source line" at_mean_arrival at_mean_arrival mean_clock_arrival \
                            mean_clock_arrival /opt/signoff /opt/signoff {\{\*\}\$} "a list variable"} {
    if {[regexp $pattern $text]} {
      error "the resolved $view_mode constraints still hold $what"
    }
  }
  set view_sdc $view_dir/mld_${view_mode}_$view_corner.sdc
  set out [open $view_sdc w]
  puts $out $text
  close $out
  puts "VIEWS $variant $view_mode constraints at $view_corner in $view_sdc"
  exit 0
}

# TIMING VIEW OF ONE CORNER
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
