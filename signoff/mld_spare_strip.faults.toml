# PINS
# The two revisions' views against each other, and the strip's
# against release 1.1's strip. Both read the pin files as they stand.
[[fault]]
name = "strip_pin_moved_spare"
build = "tclsh tests/faults/move_strip_pin.tcl build/spare/strip/views/mld_top.pins.csv"
command = "make pins-compare-views RELEASE=1.3"
says = "PINS 1 differences"
needs = ["build/spare/base/views/mld_top.pins.csv", "build/spare/strip/views/mld_top.pins.csv", "build/spare/base/sizing.tcl"]

[[fault]]
name = "strip_pin_moved_release_spare"
build = "tclsh tests/faults/move_strip_pin.tcl build/spare/strip/views/mld_top.pins.csv"
command = "make -o build/spare/strip/views.done pins-release RELEASE=1.3 VARIANT=strip"
says = "the pin file differs from release 1.1's"
needs = ["build/spare/strip/views/mld_top.pins.csv"]

# SPARE POOL
# The strip's grid holds the same clusters, and the base's scan-inserted
# netlist with the pool counted fills at most 56% of the strip's rows.
[[fault]]
name = "strip_spare_cell_swapped"
build = "tclsh tests/faults/swap_spare_cell.tcl build/spare/strip/place.def"
command = "CHECK_DESIGN=build/spare/strip/place.def make -o build/spare/strip/place.def check-floorplan RELEASE=1.3 VARIANT=strip"
says = "lacks xor2x1 0 of 1"
needs = ["build/spare/strip/place.def", "build/spare/base/scan.v", "build/spare/base/sizing.tcl", "build/spare/base/pins.csv", "build/spare/strip/pins.csv"]

[[fault]]
name = "strip_spare_pool_doubled"
build = "tclsh tests/faults/grow_spare_pool.tcl build/spare/base/scan.v"
command = "CHECK_DESIGN=build/spare/strip/place.def make -o build/spare/strip/place.def check-floorplan RELEASE=1.3 VARIANT=strip"
says = "target 55%"
needs = ["build/spare/strip/place.def", "build/spare/base/scan.v", "build/spare/base/sizing.tcl", "build/spare/base/pins.csv", "build/spare/strip/pins.csv"]
