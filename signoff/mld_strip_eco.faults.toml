# PINS OF THE TWO REVISIONS
# make pins-compare-views reads the views' pin files as they stand.
[[fault]]
name = "strip_pin_moved_eco"
build = "tclsh tests/faults/move_strip_pin.tcl build/eco/strip/views/mld_top.pins.csv"
command = "make pins-compare-views"
says = "PINS 1 differences"
needs = ["build/eco/base/views/mld_top.pins.csv", "build/eco/strip/views/mld_top.pins.csv", "build/base/sizing.tcl"]
