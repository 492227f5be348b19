# The strip of release 1.4 as a re-fit of the base's final netlist: only
# sizes, buffers, inverter pairs, clones and swaps of like pins may differ,
# and every pin keeps its edge and order. make signoff RELEASE=1.4
# VARIANT=strip runs its frozen check alone (make refit-check); the strip's
# own configuration freezes it against release 1.3's strip instead.
include = ["signoff/mld_1250.limits.toml", "signoff/mld_power.limits.toml", "signoff/mld_1250.design.toml"]
name = "mld-strip-power-refit"
design = "build/power/src/design.json"

[files]
synth = "build/power/base/synth.v"
def = "build/power/strip/final.def"
gds = "build/power/strip/final.gds"

[frozen]
start = "build/power/base/final.def"
keep = ["logic", "pin_order"]
