kind = "block"
kit = "asap7"

# POWER WHILE STREAMING
# The window lies between the workload's first output beat and its last input beat at 800 ps,
# so input runs at four samples a cycle and every lane resamples.
[power]
workload = "test=workload +period_ns=0.8"
from_ns = 7100
to_ns = 9000

[[goal]]
figure = "power_mw"
max = 95.0
