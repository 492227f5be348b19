# BUILT FILES
# As in the other releases' entries, make takes the built files as they
# are, and needs lists every built file that the check reads.

# START OF THE CHANGE
# A start that differs from the recorded release 1.3 stops the change.
[[fault]]
name = "start_changed"
build = "tclsh tests/faults/append_line.tcl build/spare/base/final.def"
command = "make -B -o build/spare/base/final.def -o build/spare/base/final.v -o build/spare/base/final.gds build/metal/base/start.pass RELEASE=1.3.1"
says = "differs from the recorded digests"
needs = ["build/spare/base/final.def", "build/spare/base/final.v", "build/spare/base/final.gds"]

# BINDING
# A spare that drives a net without being in the binding fails the
# floorplan check.
[[fault]]
name = "bound_cell_unlisted"
build = "sed -i /^event_n/d build/metal/base/binding.txt"
command = "CHECK_DESIGN=build/metal/base/final.def make -o build/metal/base/place.def check-floorplan RELEASE=1.3.1"
says = "drives metal_event_n"
needs = ["build/metal/base/final.def", "build/metal/base/place.def", "build/metal/base/binding.txt", "build/metal/base/scan.v",
  "build/metal/base/sizing.tcl", "build/metal/base/pins.csv"]

# HELD NETS
# A released net's wire made longer is a net that the change moved.
[[fault]]
name = "held_wire_moved"
build = "tclsh tests/faults/shift_held_wire.tcl build/metal/base/final.def build/metal/base/nets.txt"
command = "make -o build/metal/base/eco.done compare-wiring RELEASE=1.3.1"
says = "nets outside build/metal/base/nets.txt have other wiring"
needs = ["build/metal/base/final.def", "build/metal/base/nets.txt", "build/spare/base/final.def"]

# TIMING OF THE NEW PATHS
# An impossible bound on the mask's next state fails the check.
[[fault]]
patch = "tests/faults/metal_path_slow.patch"
command = "make -o build/metal/base/eco.done metal-timing RELEASE=1.3.1"
says = "FAIL: a path misses"
needs = ["build/metal/base/final.odb", "build/metal/base/edits.txt", "build/metal/base/binding.txt"]

# CHANGED MASKS
[[fault]]
name = "base_layer_changed"
build = "$PYTHON_EXE tests/faults/base_layer_shape.py build/metal/base/final.gds"
command = "make -o build/metal/base/final.gds -o build/spare/base/final.gds changed-masks RELEASE=1.3.1"
says = "MASKS FAIL"
needs = ["build/metal/base/final.gds", "build/spare/base/final.gds"]

# EQUIVALENCE OF THE FINISHED NETLIST
[[fault]]
name = "cone_miswired"
build = "tclsh tests/faults/miswire_cone.tcl build/metal/base/final.v"
command = "make -o build/metal/base/eco.done -o build/metal/base/synth.v eq-metal RELEASE=1.3.1"
says = "EQ-METAL base: the finished netlist is not proved equal"
needs = ["build/metal/base/final.v", "build/metal/base/binding.txt", "build/metal/base/synth.v"]

# SCAN SHIFT
[[fault]]
name = "scan_enable_tied_metal"
build = "tclsh tests/faults/tie_scan_enable.tcl build/metal/base/final.v"
command = "make -o build/metal/base/final.v scan-flush RELEASE=1.3.1 NETLIST=build/metal/base/final.v"
says = "SCAN FLUSH FAIL"
needs = ["build/metal/base/final.v"]

# FOUR-STATE RESET
[[fault]]
patch = "tests/faults/result_flag_reset.patch"
command = "make xcheck RELEASE=1.3.1"
says = "XCHECK FAIL"

# REVISION FIELD
# Bit 1 moved back ahead of the check, so the moved netlist no longer
# matches the RTL with its revision changed.
[[fault]]
name = "revision_bit_moved_metal"
build = "python3 scripts/swap_revision.py --netlist build/metal/base/final.v --mask 02 --out build/metal/base/final.v"
command = "make -o build/metal/base/eco.done -o build/metal/base/synth.v revision-swap RELEASE=1.3.1"
says = "REVISION mask ff: FAIL"
needs = ["build/metal/base/final.v", "build/metal/base/binding.txt", "build/metal/base/synth.v", "build/g1250/base/synth/choices.txt"]

# CLOCK TREE SLEW
[[fault]]
name = "long_clock_wire_metal"
build = "tclsh tests/faults/long_clock_wire.tcl build/metal/base/final.def"
command = "make -o build/metal/base/eco.done check-clock-tree RELEASE=1.3.1"
says = "FAIL 1 finding(s)"
needs = ["build/metal/base/final.def"]
release = true
