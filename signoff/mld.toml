# Sign-off configuration of the base revision.
include = ["signoff/mld.limits.toml", "signoff/mld.common.toml", "signoff/mld.faults.toml"]
name = "mld-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
# Both revisions come from the one synthesized netlist, which the base
# builds: the strip re-fits the base's final netlist.
synth = "build/base/synth.v"
def = "build/$variant/final.def"
gds = "build/$variant/final.gds"
