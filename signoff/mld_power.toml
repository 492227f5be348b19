# Sign-off configuration of release 1.4's base: release 1.3.1's function
# with the macro clocks behind gates, judged on power while it streams.
include = ["signoff/mld_1250.limits.toml", "signoff/mld_power.limits.toml", "signoff/mld_1250.design.toml",
  "signoff/mld_power.common.toml", "signoff/mld_power.faults.toml"]
name = "mld-$variant-power"

[vars]
variant = "base"
