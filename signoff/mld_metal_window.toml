# Power of release 1.3.1's finished revisions in the imaging window of the
# power limits, for comparison with release 1.4 (make power-window
# RELEASE=1.3.1, with VARIANT=strip for the strip).
# Release 1.3.1 itself is signed off under signoff/mld_metal.toml and
# signoff/mld_metal_strip.toml, with power over the whole workload.
include = ["signoff/mld_1250.limits.toml", "signoff/mld_1250.design.toml", "signoff/mld_power.limits.toml"]
name = "mld-$variant-metal-window"
design = "build/metal/src/design.json"

[vars]
variant = "base"

[files]
synth = "build/metal/base/synth.v"
def = "build/metal/$variant/final.def"
gds = "build/metal/$variant/final.gds"
