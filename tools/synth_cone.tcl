lassign $argv netlist source sdc
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES
# The same libraries and barred cells as the design's synthesis.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
  }
}
read_liberty {*}$libraries
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# CONE
read_rtl -top mld_eco_saturation_cone $source
read_sdc $sdc
set_timing_derate -late 1.15
synthesize
write_netlist $netlist
report_cell_usage
report_checks -path_count 1
