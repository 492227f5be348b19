# Power of release 1.4's finished revisions over the whole workload run at
# 800 ps, as release 1.3.1 is judged, for comparison with it (make
# power-whole RELEASE=1.4, with VARIANT=strip for the strip). Release 1.4
# itself is signed off under signoff/mld_power.toml and
# signoff/mld_power_strip.toml, with power in the imaging window.
include = ["signoff/mld_1250.limits.toml", "signoff/mld_1250.common.toml"]
name = "mld-$variant-power-whole"
design = "build/power/src/design.json"

[vars]
variant = "base"

[files]
synth = "build/power/base/synth.v"
def = "build/power/$variant/final.def"
gds = "build/power/$variant/final.gds"
