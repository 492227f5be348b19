# TIMING VIEWS AT BOTH CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at
# the fast one in the same session. The cell views come first, since the
# first library sets the units (ps and fF). The macros have a typical view
# only, which serves both corners and which the constraints derate.
set timing_corners {SS FF}
define_corners {*}$timing_corners
foreach timing_corner $timing_corners {
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # The platform holds the fast RVT SIMPLE view under two names.
      set view [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${timing_corner}_nldm_*.lib*]] 0]
      read_liberty -corner $timing_corner $view
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $timing_corner $platform_dir/lib/NLDM/$macro.lib
  }
}
