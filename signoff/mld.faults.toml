# BUILT FILES
# Each command runs make with -o on the built files that are the check's
# prerequisites, so that make takes them as they are: the copy's scripts are
# newer than the layout, and a copy of a project over 3 GB lacks the large
# built files, so make would otherwise build them again and replace what was
# planted. needs lists every built file that the check reads. RELEASE=1.0
# points each check at release 1.0's files.

# SCAN SHIFT
[[fault]]
name = "scan_enable_tied"
build = "tclsh tests/faults/tie_scan_enable.tcl"
command = "make -o build/base/scan.v scan-flush RELEASE=1.0 NETLIST=build/base/scan.v"
says = "SCAN FLUSH FAIL"
needs = ["build/base/scan.v"]

# FOUR-STATE RESET
[[fault]]
patch = "tests/faults/result_flag_reset.patch"
command = "make xcheck RELEASE=1.0"
says = "XCHECK FAIL"

# FLOORPLAN AND SCAN
[[fault]]
name = "macro_turned"
build = "tclsh tests/faults/turn_macro.tcl"
command = "CHECK_DESIGN=build/base/place.def make -o build/base/place.def check-floorplan RELEASE=1.0"
says = "so its pins do not face its channel"
needs = ["build/base/place.def", "build/base/scan.v", "build/base/sizing.tcl", "build/base/pins.csv"]

# TARGETS
[[fault]]
name = "slvt_netlist"
build = "tclsh tests/faults/slvt_netlist.tcl"
command = "TARGETS_DB=build/base/final.odb make -o build/base/place.odb -o build/base/scan.v targets RELEASE=1.0"
says = "at most 25.0%            FAIL"
needs = ["build/base/final.odb", "build/base/place.odb", "build/base/scan.v", "build/base/sizing.tcl"]

# CLOCK TREE SLEW
[[fault]]
name = "long_clock_wire"
build = "tclsh tests/faults/long_clock_wire.tcl"
command = "make -o build/base/eco.done check-clock-tree RELEASE=1.0"
says = "FAIL 1 finding(s)"
needs = ["build/base/final.def"]
release = true
