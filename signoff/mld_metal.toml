# Sign-off configuration of release 1.3.1's base: release 1.3's finished
# base with CTRL.MASK_SATURATION and revision 0x02, made in metal alone.
include = ["signoff/mld_1250.limits.toml", "signoff/mld_1250.common.toml", "signoff/mld_metal.common.toml",
  "signoff/mld_metal.faults.toml"]
name = "mld-$variant-metal"

[vars]
variant = "base"
