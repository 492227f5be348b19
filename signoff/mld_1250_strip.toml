# Sign-off configuration of the 1.25 GHz grade of the strip revision: the
# grade base's configuration, and the re-fit's own judgement against the
# grade base's finished layout.
include = ["signoff/mld_1250.limits.toml", "signoff/mld_1250.common.toml", "signoff/mld_1250_strip.faults.toml"]
name = "mld-$variant-1250"
design = "build/g1250/src/design.json"

[vars]
variant = "strip"

[files]
synth = "build/g1250/base/synth.v"
def = "build/g1250/$variant/final.def"
gds = "build/g1250/$variant/final.gds"

# RE-FIT
# As in release 1.0, the strip places the grade base's final netlist,
# without its buffers, on the shorter outline: only sizes, buffers, inverter
# pairs, clones and swaps of like pins may differ, and every pin keeps its
# edge and order. Its pins' layers and places are the project's own
# comparison, with release 1.1's strip.
[frozen]
start = "build/g1250/base/final.def"
keep = ["logic", "pin_order"]
