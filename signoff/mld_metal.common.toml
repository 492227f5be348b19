# The parts of release 1.3.1's sign-off configuration that both revisions
# share: the patched sources, the changed layout and its comparison with
# the revision's release 1.3 layout.
design = "build/metal/src/design.json"

[files]
synth = "build/metal/base/synth.v"
def = "build/metal/$variant/final.def"
gds = "build/metal/$variant/final.gds"

# CHANGE AGAINST RELEASE 1.3
# The base layers stay as made: every cell, fill included, in its place,
# with the ports, pins, outline and clock tree of release 1.3.
[frozen]
start = "build/spare/$variant/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# METAL-ONLY TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change moves pins on 21 nets (7 new, 14 released), counted from the
# cone; 18 of them have more than one pin and are routed again. No other
# net may move.
[[goal]]
figure = "nets_rerouted"
max = 21
