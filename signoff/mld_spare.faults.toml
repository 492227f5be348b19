# BUILT FILES
# As in the other releases' entries, make takes the built files as they
# are, and needs lists every built file that the check reads. RELEASE=1.3
# points each check at release 1.3's files.

# SCAN SHIFT
[[fault]]
name = "scan_enable_tied_spare"
build = "tclsh tests/faults/tie_scan_enable.tcl build/spare/base/final.v"
command = "make -o build/spare/base/final.v scan-flush RELEASE=1.3 NETLIST=build/spare/base/final.v"
says = "SCAN FLUSH FAIL"
needs = ["build/spare/base/final.v"]

# FOUR-STATE RESET
# The patch goes into release 1.0's RTL, and the check takes release 1.3's
# copy made from it.
[[fault]]
patch = "tests/faults/result_flag_reset.patch"
command = "make xcheck RELEASE=1.3"
says = "XCHECK FAIL"

# FLOORPLAN AND SCAN
[[fault]]
name = "macro_turned_spare"
build = "tclsh tests/faults/turn_macro.tcl build/spare/base/place.def"
command = "CHECK_DESIGN=build/spare/base/place.def make -o build/spare/base/place.def check-floorplan RELEASE=1.3"
says = "so its pins do not face its channel"
needs = ["build/spare/base/place.def", "build/spare/base/scan.v", "build/spare/base/sizing.tcl", "build/spare/base/pins.csv"]

# TARGETS
[[fault]]
name = "slvt_netlist_spare"
build = "tclsh tests/faults/slvt_netlist.tcl build/spare/base/scan.v"
command = "TARGETS_DB=build/spare/base/final.odb make -o build/spare/base/place.odb -o build/spare/base/scan.v targets RELEASE=1.3"
says = "at most 25.0%            FAIL"
needs = ["build/spare/base/final.odb", "build/spare/base/place.odb", "build/spare/base/scan.v", "build/spare/base/sizing.tcl"]

# CLOCK TREE SLEW
[[fault]]
name = "long_clock_wire_spare"
build = "tclsh tests/faults/long_clock_wire.tcl build/spare/base/final.def"
command = "make -o build/spare/base/eco.done check-clock-tree RELEASE=1.3"
says = "FAIL 1 finding(s)"
needs = ["build/spare/base/final.def"]
release = true

# PINS AGAINST RELEASE 1.1
[[fault]]
name = "pin_moved_spare"
build = "tclsh tests/faults/move_strip_pin.tcl build/spare/base/views/mld_top.pins.csv"
command = "make -o build/spare/base/views.done pins-release RELEASE=1.3"
says = "the pin file differs from release 1.1's"
needs = ["build/spare/base/views/mld_top.pins.csv"]

# SPARE FLOPS ON THE CHAINS
[[fault]]
name = "spare_chain_cut"
build = "tclsh tests/faults/cut_spare_chain.tcl build/spare/base/final.v"
command = "make -o build/spare/base/final.v scan-flush RELEASE=1.3 NETLIST=build/spare/base/final.v"
says = "FAIL chain 7 reaches"
needs = ["build/spare/base/final.v"]

# SPARE POOL
[[fault]]
name = "spare_cell_swapped"
build = "tclsh tests/faults/swap_spare_cell.tcl build/spare/base/place.def"
command = "CHECK_DESIGN=build/spare/base/place.def make -o build/spare/base/place.def check-floorplan RELEASE=1.3"
says = "lacks xor2x1 0 of 1"
needs = ["build/spare/base/place.def", "build/spare/base/scan.v", "build/spare/base/sizing.tcl", "build/spare/base/pins.csv"]

[[fault]]
name = "spare_row_lowered"
build = "tclsh tests/faults/lower_spare_row.tcl build/spare/base/place.def"
command = "CHECK_DESIGN=build/spare/base/place.def make -o build/spare/base/place.def check-floorplan RELEASE=1.3"
says = "band registers lack spares in reach"
needs = ["build/spare/base/place.def", "build/spare/base/scan.v", "build/spare/base/sizing.tcl", "build/spare/base/pins.csv"]

# SCAN ENABLE TREE
# On the layout after the clock tree, timed on the placement's estimate,
# since the smaller cells would leave the routed layout's wires open.
[[fault]]
name = "enable_tree_weakened"
build = "tclsh tests/faults/weaken_enable_tree.tcl build/spare/base/cts.def"
command = "TREE_DESIGN=build/spare/base/cts.def TREE_PARASITICS=placement make -o build/spare/base/cts.def scan-enable-tree RELEASE=1.3"
says = "FAIL scan_en slew"
needs = ["build/spare/base/cts.def"]

# REVISION FIELD
# Bit 1 moved ahead of the check, so the moved netlist no longer matches
# the RTL with its revision changed.
[[fault]]
name = "revision_bit_moved"
build = "python3 scripts/swap_revision.py --netlist build/spare/base/final.v --mask 02 --out build/spare/base/final.v"
command = "make -o build/spare/base/eco.done revision-swap RELEASE=1.3"
says = "REVISION mask ff: FAIL"
needs = ["build/spare/base/final.v", "build/g1250/base/synth/choices.txt"]
