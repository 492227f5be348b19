# PINS OF THE TWO REVISIONS
# make pins-compare reads the pin files as they stand and does not rebuild
# them, so the comparison judges the planted file. needs lists every file
# that it reads, so that a copy of a large project holds them too.
[[fault]]
name = "strip_pin_moved"
build = "tclsh tests/faults/move_strip_pin.tcl"
command = "make pins-compare RELEASE=1.0"
says = "PINS 1 differences"
needs = ["build/base/pins.csv", "build/strip/pins.csv", "build/base/sizing.tcl"]
