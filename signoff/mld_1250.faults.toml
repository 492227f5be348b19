# BUILT FILES
# As in the other releases' entries, make takes the built files as they
# are, and needs lists every built file that the check reads. RELEASE=1.2
# points each check at the grade's files.

# SCAN SHIFT
[[fault]]
name = "scan_enable_tied_1250"
build = "tclsh tests/faults/tie_scan_enable.tcl build/g1250/base/final.v"
command = "make -o build/g1250/base/final.v scan-flush RELEASE=1.2 NETLIST=build/g1250/base/final.v"
says = "SCAN FLUSH FAIL"
needs = ["build/g1250/base/final.v"]

# FOUR-STATE RESET
# The patch goes into release 1.0's RTL, and the check takes the grade's
# copy made from it.
[[fault]]
patch = "tests/faults/result_flag_reset.patch"
command = "make xcheck RELEASE=1.2"
says = "XCHECK FAIL"

# FLOORPLAN AND SCAN
[[fault]]
name = "macro_turned_1250"
build = "tclsh tests/faults/turn_macro.tcl build/g1250/base/place.def"
command = "CHECK_DESIGN=build/g1250/base/place.def make -o build/g1250/base/place.def check-floorplan RELEASE=1.2"
says = "so its pins do not face its channel"
needs = ["build/g1250/base/place.def", "build/g1250/base/scan.v", "build/g1250/base/sizing.tcl", "build/g1250/base/pins.csv"]

# TARGETS
[[fault]]
name = "slvt_netlist_1250"
build = "tclsh tests/faults/slvt_netlist.tcl build/g1250/base/scan.v"
command = "TARGETS_DB=build/g1250/base/final.odb make -o build/g1250/base/place.odb -o build/g1250/base/scan.v targets RELEASE=1.2"
says = "at most 25.0%            FAIL"
needs = ["build/g1250/base/final.odb", "build/g1250/base/place.odb", "build/g1250/base/scan.v", "build/g1250/base/sizing.tcl"]

# CLOCK TREE SLEW
[[fault]]
name = "long_clock_wire_1250"
build = "tclsh tests/faults/long_clock_wire.tcl build/g1250/base/final.def"
command = "make -o build/g1250/base/eco.done check-clock-tree RELEASE=1.2"
says = "FAIL 1 finding(s)"
needs = ["build/g1250/base/final.def"]
release = true

# PINS AGAINST RELEASE 1.1
[[fault]]
name = "pin_moved_1250"
build = "tclsh tests/faults/move_strip_pin.tcl build/g1250/base/views/mld_top.pins.csv"
command = "make -o build/g1250/base/views.done pins-release RELEASE=1.2"
says = "the pin file differs from release 1.1's"
needs = ["build/g1250/base/views/mld_top.pins.csv"]
