lassign $argv out_dir
set sources [lrange $argv 1 end]
set report_dir $out_dir/synth
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES
# Slow corner. RVT comes first, so it sets the units and is preferred; the macros' views come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
  }
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_32x46.lib
read_liberty {*}$libraries

# CELLS
# Only flops with a scan twin of the same output: DFFHQN and DFFLQN become SDFH and SDFL at scan
# insertion. The x4 flops drive Q, the asynchronous set/reset flop and the latches have no twin.
# Scan flops come in at layout, and the fractional sizes are barred there too. Clock gates are not
# inferred, and the ones that the RTL instantiates stay.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# REGISTERS
# Every register of the RTL keeps its cell and value, so the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# DESIGN
read_rtl -top mld_top {*}$sources
# The functional constraints of the grade, from SYNTH_SDC; the 1.125 GHz grade's by default.
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/mld_func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers. A zero latency makes synthesis
# count them so too; without one it credits inputs and charges outputs with the depth of the tree.
set_clock_latency 0 [all_clocks]

# Synthesis works with 10% of late derate over that of layout, since placement of the
# first netlists lost about 100 ps on adder chains that synthesis had sized to the last
# picosecond.
set_timing_derate -late 1.15

# SYNTHESIS
# A release with a small change of the text is built like the release before
# it, from the choices that that release's synthesis wrote (SYNTH_LIKE).
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -stages $report_dir/stages {*}$like

# REPORTS
write_netlist $out_dir/synth.v
set listing [open $report_dir/libraries.txt w]
puts $listing [join $libraries \n]
close $listing
report_results > $report_dir/results.txt
report_choices > $report_dir/choices.txt
report_cell_usage > $report_dir/cells.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 -format end > $report_dir/endpoints.txt
report_checks -path_count 5 > $report_dir/paths.txt

# THRESHOLD MIX
array set count {R 0 L 0 SL 0 macro 0}
array set area {R 0 L 0 SL 0 macro 0}
foreach cell [get_cells *] {
  set kind macro
  regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> kind
  incr count($kind)
  set area($kind) [expr {$area($kind) + [get_property $cell area]}]
}
set standard [expr {$count(R) + $count(L) + $count(SL)}]
set slvt_share [expr {100.0 * $count(SL) / $standard}]
set summary [open $report_dir/vt.txt w]
puts $summary "class cells area_um2"
foreach {kind label} {R RVT L LVT SL SLVT macro macros} {
  puts $summary [format "%s %d %.1f" $label $count($kind) $area($kind)]
}
puts $summary [format "standard %d %.1f" $standard [expr {$area(R) + $area(L) + $area(SL)}]]
puts $summary [format "slvt_share_pct %.1f" $slvt_share]
close $summary
if {$slvt_share > 25.0} {
  error [format "SLVT cells are %.1f%% of the standard cells, over the 25%% limit" $slvt_share]
}
