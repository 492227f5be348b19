# Sign-off configuration of release 1.3's strip: the re-fit of release 1.3's
# base final netlist, spares and all, on the shorter outline.
include = ["signoff/mld_1250.limits.toml", "signoff/mld_1250.common.toml", "signoff/mld_spare_strip.faults.toml"]
name = "mld-$variant-spare"
design = "build/spare/src/design.json"

[vars]
variant = "strip"

[files]
synth = "build/spare/base/synth.v"
def = "build/spare/$variant/final.def"
gds = "build/spare/$variant/final.gds"

# RE-FIT
# Only sizes, buffers, inverter pairs, clones and swaps of like pins may
# differ from the base's final netlist, and every pin keeps its edge and
# order. Its pins' layers and places are the project's own comparison, with
# release 1.1's strip.
[frozen]
start = "build/spare/base/final.def"
keep = ["logic", "pin_order"]
