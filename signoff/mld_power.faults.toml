# BUILT FILES
# As in the other releases' entries, make takes the built files as they
# are, and needs lists every built file that the check reads. RELEASE=1.4
# points each check at release 1.3's files.

# SCAN SHIFT
[[fault]]
name = "scan_enable_tied_power"
build = "tclsh tests/faults/tie_scan_enable.tcl build/power/base/final.v"
command = "make -o build/power/base/final.v scan-flush RELEASE=1.4 NETLIST=build/power/base/final.v"
says = "SCAN FLUSH FAIL"
needs = ["build/power/base/final.v"]

# One macro's clock gate with its test enable on a constant, as synthesis
# leaves an inferred gate.
[[fault]]
name = "gate_test_enable_tied_power"
build = "tclsh tests/faults/tie_gate_test_enable.tcl build/power/base/final.v"
command = "make -o build/power/base/final.v scan-flush RELEASE=1.4 NETLIST=build/power/base/final.v"
says = "has its test enable on"
needs = ["build/power/base/final.v"]

# EQUIVALENCE OF THE FINISHED NETLIST
# One macro's clock gate with its enable on a constant, so that the macro is
# never clocked. The proof's stamp goes with it, and the netlist is not
# remade, since the copy lacks the layout databases that it is made from.
[[fault]]
name = "gate_enable_tied_power"
build = "tclsh tests/faults/tie_gate_test_enable.tcl build/power/base/final.v ENA && rm -f build/power/base/eq-final.pass"
command = "make -o build/power/base/eco.done -o build/power/base/final.v -o build/power/base/synth.v eq-final RELEASE=1.4"
says = "EQ-FINAL base: the finished netlist is not proved equal"
needs = ["build/power/base/final.v", "build/power/base/synth.v"]

# FOUR-STATE RESET
# The patch goes into release 1.0's RTL, and the check takes release 1.4's
# copy made from it.
[[fault]]
patch = "tests/faults/result_flag_reset.patch"
command = "make xcheck RELEASE=1.4"
says = "XCHECK FAIL"

# BENCH AT THREE LANES
# The patch goes into release 1.0's RTL and changes nothing at two lanes;
# the bench at three lanes takes release 1.4's copy made from it.
[[fault]]
patch = "tests/faults/lane_curve.patch"
command = "make bench-lanes RELEASE=1.4"
says = "BENCH-LANES FAIL"

# FLOORPLAN AND SCAN
[[fault]]
name = "macro_turned_power"
build = "tclsh tests/faults/turn_macro.tcl build/power/base/place.def"
command = "CHECK_DESIGN=build/power/base/place.def make -o build/power/base/place.def check-floorplan RELEASE=1.4"
says = "so its pins do not face its channel"
needs = ["build/power/base/place.def", "build/power/base/scan.v", "build/power/base/sizing.tcl", "build/power/base/pins.csv"]

# TARGETS
# The SLVT rows alone are judged, since release 1.4's clk skew rows stay
# open (signoff/pending).
[[fault]]
name = "slvt_netlist_power"
build = "tclsh tests/faults/slvt_netlist.tcl build/power/base/scan.v"
command = "TARGETS_ONLY=SLVT TARGETS_DB=build/power/base/final.odb make -o build/power/base/place.odb -o build/power/base/scan.v targets RELEASE=1.4"
says = "at most 25.0%            FAIL"
needs = ["build/power/base/final.odb", "build/power/base/place.odb", "build/power/base/scan.v", "build/power/base/sizing.tcl"]

# CLOCK TREE SLEW
# Planted in the strip (signoff/mld_power_strip.faults.toml), since the
# base's clock-tree check stands open (signoff/pending).

# PINS AGAINST RELEASE 1.1
[[fault]]
name = "pin_moved_power"
build = "tclsh tests/faults/move_strip_pin.tcl build/power/base/views/mld_top.pins.csv"
command = "make -o build/power/base/views.done pins-release RELEASE=1.4"
says = "the pin file differs from release 1.1's"
needs = ["build/power/base/views/mld_top.pins.csv"]

# SPARE FLOPS ON THE CHAINS
[[fault]]
name = "spare_chain_cut_power"
build = "tclsh tests/faults/cut_spare_chain.tcl build/power/base/final.v"
command = "make -o build/power/base/final.v scan-flush RELEASE=1.4 NETLIST=build/power/base/final.v"
says = "FAIL chain 7 reaches"
needs = ["build/power/base/final.v"]

# SPARE POOL
[[fault]]
name = "spare_cell_swapped_power"
build = "tclsh tests/faults/swap_spare_cell.tcl build/power/base/place.def"
command = "CHECK_DESIGN=build/power/base/place.def make -o build/power/base/place.def check-floorplan RELEASE=1.4"
says = "lacks xor2x1 0 of 1"
needs = ["build/power/base/place.def", "build/power/base/scan.v", "build/power/base/sizing.tcl", "build/power/base/pins.csv"]

[[fault]]
name = "spare_row_lowered_power"
build = "tclsh tests/faults/lower_spare_row.tcl build/power/base/place.def"
command = "CHECK_DESIGN=build/power/base/place.def make -o build/power/base/place.def check-floorplan RELEASE=1.4"
says = "band registers lack spares in reach"
needs = ["build/power/base/place.def", "build/power/base/scan.v", "build/power/base/sizing.tcl", "build/power/base/pins.csv"]

# SCAN ENABLE TREE
# On the layout after the clock tree, timed on the placement's estimate,
# since the smaller cells would leave the routed layout's wires open. The
# estimate reads 159.8 ps at one level-2 input of release 1.4's placed tree
# (a 105 um level-3 net, 130.7 ps at worst once routed), so the leaves are
# weakened and the slew is judged at the scan-enable pins.
[[fault]]
name = "enable_tree_weakened_power"
build = "tclsh tests/faults/weaken_enable_tree.tcl build/power/base/cts.def leaves"
command = "TREE_SLEW_AT=loads TREE_DESIGN=build/power/base/cts.def TREE_PARASITICS=placement make -o build/power/base/cts.def scan-enable-tree RELEASE=1.4"
says = "FAIL scan_en slew"
needs = ["build/power/base/cts.def"]

# REVISION FIELD
# Bit 1 moved ahead of the check, so the moved netlist no longer matches
# the RTL with its revision changed.
[[fault]]
name = "revision_bit_moved_power"
build = "python3 scripts/swap_revision.py --netlist build/power/base/final.v --mask 02 --out build/power/base/final.v"
command = "make -o build/power/base/eco.done revision-swap RELEASE=1.4"
says = "REVISION mask ff: FAIL"
needs = ["build/power/base/final.v", "build/g1250/base/synth/choices.txt"]
