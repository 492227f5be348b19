# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 carries no straps and is left to signals. The block's supply pins are
# the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 run alike, so the mesh comes down to the M5 straps by stacked
# vias. The default via arrays break the cut spacing of V6 and V7, and of V8.
# A stack as tall as the M8 strap leaves M6 pads over their 0.64 um width
# limit, so it is held to six rows of cuts; four rows cleared DRC but let the
# drop reach 2.1%.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACROS
# The macros' M4 rails join the M5 straps that cross them.
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY} \
  -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
