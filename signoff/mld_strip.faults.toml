# PINS OF THE TWO REVISIONS
# make -o takes the base's pin and sizing files as they are. The copy's
# scripts are newer than the layout, and make would otherwise build it again.
[[fault]]
name = "strip_pin_moved"
build = "tclsh tests/faults/move_strip_pin.tcl"
command = "make -o build/base/pins.csv -o build/base/sizing.tcl pins-compare"
says = "PINS 1 differences"
