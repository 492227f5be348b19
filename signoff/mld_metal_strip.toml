# Sign-off configuration of release 1.3.1's strip: release 1.3's finished
# strip with the same change, made in metal alone.
include = ["signoff/mld_1250.limits.toml", "signoff/mld_1250.common.toml", "signoff/mld_metal.common.toml",
  "signoff/mld_metal_strip.faults.toml"]
name = "mld-$variant-metal"

[vars]
variant = "strip"
