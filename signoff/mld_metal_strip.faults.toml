# BINDING
[[fault]]
name = "strip_bound_cell_unlisted"
build = "sed -i /^event_n/d build/metal/strip/binding.txt"
command = "CHECK_DESIGN=build/metal/strip/final.def make -o build/metal/strip/place.def check-floorplan RELEASE=1.3.1 VARIANT=strip"
says = "drives metal_event_n"
needs = ["build/metal/strip/final.def", "build/metal/strip/place.def", "build/metal/strip/binding.txt", "build/metal/base/scan.v",
  "build/metal/base/sizing.tcl", "build/metal/base/pins.csv", "build/metal/strip/pins.csv"]

# CHANGED MASKS
[[fault]]
name = "strip_base_layer_changed"
build = "$PYTHON_EXE tests/faults/base_layer_shape.py build/metal/strip/final.gds"
command = "make -o build/metal/strip/final.gds -o build/spare/strip/final.gds changed-masks RELEASE=1.3.1 VARIANT=strip"
says = "MASKS FAIL"
needs = ["build/metal/strip/final.gds", "build/spare/strip/final.gds"]
