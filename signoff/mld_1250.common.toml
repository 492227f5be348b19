# The parts of the 1.25 GHz grade's sign-off configuration that both
# revisions of releases 1.2 to 1.3.1 share: the grade's design settings,
# and power over the whole workload.
include = ["signoff/mld_1250.design.toml"]

# POWER
# The workload that gives the activity runs at the grade's clock.
[power]
workload = "test=workload +period_ns=0.8"
