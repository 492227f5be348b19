# Sign-off configuration of the base revision.
include = ["signoff/mld.limits.toml", "signoff/mld.common.toml", "signoff/mld.faults.toml"]
name = "mld-$variant"

[vars]
variant = "base"
