# Sign-off configuration of the strip revision: the base's configuration,
# and the re-fit's own judgement against the base's finished layout.
include = ["signoff/mld.limits.toml", "signoff/mld.common.toml", "signoff/mld_strip.faults.toml"]
name = "mld-$variant"
design = "design.json"

[vars]
variant = "strip"

[files]
# Both revisions come from the one synthesized netlist, which the base
# builds: the strip re-fits the base's final netlist.
synth = "build/base/synth.v"
def = "build/$variant/final.def"
gds = "build/$variant/final.gds"

# RE-FIT
# The strip places the base's final netlist, without its buffers, on a
# shorter outline. Against the base's final layout, only sizes, buffers,
# inverter pairs, clones and swaps of like pins may differ, and every pin
# keeps its edge and its order along that edge. The pins' coordinates are
# the project's own comparison (the west, east and south pins unchanged, the
# north pins moved by the strip's depth).
[frozen]
start = "build/base/final.def"
keep = ["logic", "pin_order"]
