# Sign-off configuration of the 1.25 GHz grade of the base revision: release
# 1.1's sources laid out afresh at 800 ps in release 1.1's outline.
include = ["signoff/mld_1250.limits.toml", "signoff/mld_1250.common.toml", "signoff/mld_1250.faults.toml"]
name = "mld-$variant-1250"
design = "build/g1250/src/design.json"

[vars]
variant = "base"

[files]
# Both revisions come from the grade's one synthesized netlist, which the
# base builds: the strip re-fits the base's final netlist.
synth = "build/g1250/base/synth.v"
def = "build/g1250/$variant/final.def"
gds = "build/g1250/$variant/final.gds"

# DROP-IN FOR RELEASE 1.1
# The grade keeps release 1.1's ports, its pins' layers, places and order,
# and its outline. Everything inside the outline is laid out afresh.
[frozen]
start = "build/eco/base/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
