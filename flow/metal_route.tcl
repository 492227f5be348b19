source flow/settings.tcl
source flow/libraries.tcl
source flow/reports.tcl

# DESIGN
# Every net but the changed ones comes in as a special net whose wiring is
# its routed metal, which the router keeps as it is. The router moves
# regular wires aside to make way, so none may be left in the design.
set scratch_def $::env(METAL_SCRATCH)
set routed_def $::env(METAL_ROUTED)
set report_root [file rootname $routed_def]
read_def $scratch_def
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set changed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend changed [$net getName]
  }
}
puts "METAL [llength $changed] nets to route, [expr {[llength [$block getNets]] - [llength $changed]}] held or without pins to join"

# GLOBAL ROUTE
global_route -congestion_report_file ${report_root}_congestion.rpt

# DETAILED ROUTE
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
set route_options [list -output_drc ${report_root}_drc.rpt -bottom_routing_layer $bottom_layer \
                     -top_routing_layer $top_layer -verbose 1]
# Only markers on a changed net count. The blockages that keep the clock
# rule's spacing overlap held wires, which the checker marks as well, and
# the finished layout is checked without them.
proc changed_violations {report changed} {
  set count 0
  set in [open $report]
  set entry ""
  foreach line [concat [split [read $in] \n] [list "violation type: end"]] {
    if {[string match "violation type:*" $line]} {
      if {$entry ne ""} {
        foreach name $changed {
          if {[string first "net:$name " "$entry "] >= 0} {
            incr count
            break
          }
        }
      }
      set entry ""
    } elseif {[string match "*srcs:*" $line]} {
      set entry $line
    }
  }
  close $in
  return $count
}

detailed_route {*}$route_options
if {[changed_violations ${report_root}_drc.rpt $changed] > 0} {
  detailed_route {*}$route_options
}
set violations [changed_violations ${report_root}_drc.rpt $changed]
puts "METAL router violations on the changed nets $violations, [violation_count ${report_root}_drc.rpt] in all"
if {$violations > 0} {
  error "$violations violations on the changed nets after routing, see ${report_root}_drc.rpt"
}

# SAVE
foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "net $name has no wire after routing"
  }
}
write_def $routed_def
