# Sign-off configuration of release 1.4's strip: the re-fit of release 1.4's
# base final netlist on release 1.3's shorter outline.
include = ["signoff/mld_1250.limits.toml", "signoff/mld_power.limits.toml", "signoff/mld_1250.design.toml",
  "signoff/mld_power.common.toml", "signoff/mld_power_strip.faults.toml"]
name = "mld-$variant-power"

[vars]
variant = "strip"
