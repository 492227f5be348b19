# PINS
# The two grade revisions' views against each other, and the strip's
# against release 1.1's strip. Both read the pin files as they stand.
[[fault]]
name = "strip_pin_moved_1250"
build = "tclsh tests/faults/move_strip_pin.tcl build/g1250/strip/views/mld_top.pins.csv"
command = "make pins-compare-views RELEASE=1.2"
says = "PINS 1 differences"
needs = ["build/g1250/base/views/mld_top.pins.csv", "build/g1250/strip/views/mld_top.pins.csv", "build/g1250/base/sizing.tcl"]

[[fault]]
name = "strip_pin_moved_release_1250"
build = "tclsh tests/faults/move_strip_pin.tcl build/g1250/strip/views/mld_top.pins.csv"
command = "make -o build/g1250/strip/views.done pins-release RELEASE=1.2 VARIANT=strip"
says = "the pin file differs from release 1.1's"
needs = ["build/g1250/strip/views/mld_top.pins.csv"]
