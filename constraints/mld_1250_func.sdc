# Functional constraints of the 1.25 GHz grade. They are those of the
# 1.125 GHz grade with the core clock at 800 ps, each core-clock port budget
# at the same share of the period (40% in, 45% out, 54% and 50% for the
# pass-through) and the bounds of one core period at 800 ps.

# CLOCKS
create_clock -name clk -period 800 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN ENABLE
# Scan shift is off in functional mode, so the scan muxes and the test pins of the clock gates are held.
# A layout run with MLD_SCAN_ENABLE_FREE set leaves the enable free, so that shift paths get hold repair too.
# The free enable is timed for hold only: it changes in scan shift, which the shift constraints
# time at 10 ns, and its paths to the pclk flops would otherwise be held to the crossing's bound.
if {![info exists ::env(MLD_SCAN_ENABLE_FREE)] || !$::env(MLD_SCAN_ENABLE_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers. Before the tree that is the
# clock itself; once the flow has built the tree and sourced this file again, a register near
# the mean serves as reference pin.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# SLC INPUT
set_input_delay {*}$core -max 320 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_output_delay {*}$core -max 360 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# LINE PARAMETERS
set_input_delay {*}$core -max 320 [get_ports {lp_data* lp_valid}]
set_input_delay {*}$core -min 0 [get_ports {lp_data* lp_valid}]
set_output_delay {*}$core -max 360 [get_ports lp_ready]
set_output_delay {*}$core -min 0 [get_ports lp_ready]

# RESULTS
set_output_delay {*}$core -max 360 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$core -max 320 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# PASS-THROUGH
set_input_delay {*}$core -max 432 [get_ports {pt_in_data* pt_in_valid}]
set_input_delay {*}$core -min 0 [get_ports {pt_in_data* pt_in_valid}]
set_output_delay {*}$core -max 401 [get_ports {pt_out_data* pt_out_valid}]
set_output_delay {*}$core -min 0 [get_ports {pt_out_data* pt_out_valid}]

# APB
set_input_delay {*}$apb -max 5000 [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_output_delay {*}$apb -max 5000 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {prdata* pready pslverr}]

# SCAN
# Chain 7 ends on the APB flops, so its output is timed on pclk.
set_input_delay {*}$core -max 320 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 360 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$apb -max 360 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# RESETS
# Both reset pins are asynchronous to both clocks and reach only reset synchronizers, so they get
# a bound of one core period in place of a port budget, and no hold check.
set_max_delay -ignore_clock_latency 800 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The request and acknowledge bits pass two-stage synchronizers, and the request and response
# words are held until the other side has seen them, so a crossing needs only a bound on its
# settling time. One core period lies well inside the two synchronized cycles of either side.
set_max_delay -ignore_clock_latency 800 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take 10% in place of 5%. Their setup and
# hold times grow by 10% too (50 ps to 55 ps).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
