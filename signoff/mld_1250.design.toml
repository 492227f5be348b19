# The parts of the 1.25 GHz grade's sign-off configuration that every
# release of the grade shares: its modes, and the macros, crossings and
# listed structures of the 1.125 GHz grade, which are the same design's.
# The workload that gives power is set by each release's own files.

# In scan shift both clocks come from the tester in phase, and the SDC times them together.
related_clocks = [["clk", "pclk"]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mld_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mld_1250_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "reset pins, each synchronized in both clock domains before use"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack"]
reason = "four-phase request and acknowledge bits, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata", "u_regs.ack_rdata", "u_regs.ack_err"]
reason = "request and response words, held stable while the synchronized request or acknowledge is high"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "lp_data[56]", "lp_data[57]", "lp_data[58]", "lp_data[59]", "lp_data[60]", "lp_data[61]"]
reason = "registers are word aligned, and bits 61 to 56 of every line-parameter beat are reserved as zero"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where chain 7 passes from core flops to the APB flops, which shift on the other clock"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

