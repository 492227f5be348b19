kind = "block"
kit = "asap7"
cells = 94000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# The SRAM figures of 3.0 and 0.8 mW hold at 1.125 GHz; at 1.25 GHz they scale with the access rate.
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.33, fakeram_32x46 = 0.89 }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# PORTS IN FUNCTIONAL MODE
# The core-clock budgets keep their share of the period at 1.125 GHz: 40% in, 45% out, 54% and 50% for the pass-through.
[[timing.port]]
name = ["pt_in_*"]
modes = ["func"]
input_ns = [0.0, 0.432]

[[timing.port]]
name = ["pt_out_*"]
modes = ["func"]
output_ns = [0.0, 0.401]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["clk", "pclk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# PORTS IN SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_in_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_out_samples_per_lane_cycle"
min = 1.0

# OUTLINE
# The grade keeps the outline of the 1.125 GHz grade: 228.096 x 142.560 um, and 136.350 um high for the strip.
[[goal]]
figure = "die_area_um2"
max = 32600

[[goal]]
figure = "die_width_um"
min = 227.9
max = 228.3

[[goal]]
figure = "die_height_um"
min = 136.3
max = 142.6
