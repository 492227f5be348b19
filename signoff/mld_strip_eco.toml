# Sign-off configuration of release 1.1 of the strip revision: release 1.0's
# finished layout with the saturation flag added by ECO.
include = ["signoff/mld.limits.toml", "signoff/mld.common.toml", "signoff/mld_eco.common.toml", "signoff/mld_strip_eco.faults.toml"]
name = "mld-$variant-eco"

[vars]
variant = "strip"
