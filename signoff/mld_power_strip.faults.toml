# PINS
# The two revisions' views against each other, and the strip's
# against release 1.1's strip. Both read the pin files as they stand.
[[fault]]
name = "strip_pin_moved_power"
build = "tclsh tests/faults/move_strip_pin.tcl build/power/strip/views/mld_top.pins.csv"
command = "make pins-compare-views RELEASE=1.4"
says = "PINS 1 differences"
needs = ["build/power/base/views/mld_top.pins.csv", "build/power/strip/views/mld_top.pins.csv", "build/power/base/sizing.tcl"]

[[fault]]
name = "strip_pin_moved_release_power"
build = "tclsh tests/faults/move_strip_pin.tcl build/power/strip/views/mld_top.pins.csv"
command = "make -o build/power/strip/views.done pins-release RELEASE=1.4 VARIANT=strip"
says = "the pin file differs from release 1.1's"
needs = ["build/power/strip/views/mld_top.pins.csv"]

# SPARE POOL
# The strip's grid holds the same clusters, and the base's scan-inserted
# netlist with the pool counted fills at most 56% of the strip's rows.
# Release 1.4's netlist fills 55.4%, so a second pool (55.8%) stays inside,
# and the fault adds three.
[[fault]]
name = "strip_spare_cell_swapped_power"
build = "tclsh tests/faults/swap_spare_cell.tcl build/power/strip/place.def"
command = "CHECK_DESIGN=build/power/strip/place.def make -o build/power/strip/place.def check-floorplan RELEASE=1.4 VARIANT=strip"
says = "lacks xor2x1 0 of 1"
needs = ["build/power/strip/place.def", "build/power/base/scan.v", "build/power/base/sizing.tcl", "build/power/base/pins.csv", "build/power/strip/pins.csv"]

[[fault]]
name = "strip_spare_pool_grown_power"
build = "tclsh tests/faults/grow_spare_pool.tcl build/power/base/scan.v 3"
command = "CHECK_DESIGN=build/power/strip/place.def make -o build/power/strip/place.def check-floorplan RELEASE=1.4 VARIANT=strip"
says = "target 55%"
needs = ["build/power/strip/place.def", "build/power/base/scan.v", "build/power/base/sizing.tcl", "build/power/base/pins.csv", "build/power/strip/pins.csv"]

# CLOCK TREE SLEW
# In the strip, since the base's clock-tree check stands open
# (signoff/pending).
[[fault]]
name = "long_clock_wire_strip_power"
build = "tclsh tests/faults/long_clock_wire.tcl build/power/strip/final.def"
command = "make -o build/power/strip/eco.done check-clock-tree RELEASE=1.4 VARIANT=strip"
says = "FAIL 1 finding(s)"
needs = ["build/power/strip/final.def"]
release = true
