# Sign-off configuration of release 1.3's base: the 1.25 GHz grade with a
# spare-cell pool and a revision field that metal alone can change.
include = ["signoff/mld_1250.limits.toml", "signoff/mld_1250.common.toml", "signoff/mld_spare.faults.toml"]
name = "mld-$variant-spare"
design = "build/spare/src/design.json"

[vars]
variant = "base"

[files]
# Both revisions come from release 1.3's one synthesized netlist, which the
# base builds: the strip re-fits the base's final netlist.
synth = "build/spare/base/synth.v"
def = "build/spare/$variant/final.def"
gds = "build/spare/$variant/final.gds"

# DROP-IN FOR RELEASE 1.2
# Release 1.3 keeps release 1.2's ports, its pins' layers, places and order,
# and its outline, which are release 1.1's.
[frozen]
start = "build/g1250/base/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
