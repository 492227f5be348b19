# BUILT FILES
# As in release 1.0's entries, make takes the built files as they are, and
# needs lists every built file that the check reads. The checks judge
# release 1.1's files.

# SCAN SHIFT
[[fault]]
name = "scan_enable_tied_eco"
build = "tclsh tests/faults/tie_scan_enable.tcl build/eco/base/final.v"
command = "make -o build/eco/base/final.v scan-flush NETLIST=build/eco/base/final.v"
says = "SCAN FLUSH FAIL"
needs = ["build/eco/base/final.v"]

# FOUR-STATE RESET
# The patch goes into release 1.0's RTL, and the check takes the patched copy
# made from it.
[[fault]]
patch = "tests/faults/result_flag_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

# TARGETS
[[fault]]
name = "slvt_netlist_eco"
build = "tclsh tests/faults/slvt_netlist.tcl"
command = "TARGETS_DB=build/eco/base/final.odb make -o build/base/place.odb -o build/base/scan.v targets"
says = "at most 25.0%            FAIL"
needs = ["build/eco/base/final.odb", "build/base/place.odb", "build/base/scan.v", "build/base/sizing.tcl"]

# CLOCK TREE SLEW
[[fault]]
name = "long_clock_wire_eco"
build = "tclsh tests/faults/long_clock_wire.tcl build/eco/base/final.def"
command = "make -o build/eco/base/eco.done check-clock-tree"
says = "FAIL 1 finding(s)"
needs = ["build/eco/base/final.def"]
release = true
