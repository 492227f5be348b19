# The parts of release 1.1's sign-off configuration that both revisions
# share: the patched sources, the changed layout and its comparison with
# the revision's release 1.0 layout.
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/$variant/final.def"
gds = "build/eco/$variant/final.gds"

# CHANGE AGAINST RELEASE 1.0
# The released layout keeps its ports, pins, outline and every cell's
# place. The clock tree gains the two new flops as sinks on the leaves of
# their neighbours, and nothing else.
[frozen]
start = "build/$variant/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_resample.err_saturation$_SDFF_PP0_", "u_regs.errors[4]$_SDFF_PP0_"]
reason = "the two flops that the change adds, each a new sink on the clock leaf of the register beside it"

# ECO TARGETS
# From the cone's synthesis: 235 cells, a buffer on each of the 53 released
# nets that the cone reads at more than one pin, two flops and the OR gate
# into the read register give 291 cells, and repair may add up to 19. The released nets that change pins are the 99
# that the cone reads, two clock leaves, two scan enables, two scan links,
# the read register's input and up to 19 that repair buffers. Each added
# cell drives one new net, and the router may move up to 55 released nets
# aside.
[[goal]]
figure = "cells_added"
max = 310

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 490
