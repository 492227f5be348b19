# CORE CLOCK
# The cone lies between flops of clk, so its inputs come at a clock-to-output
# delay. The outputs keep 200 ps for the wires, skew and setup that
# synthesis does not see: at 60 ps the placed cone missed by 63 ps.
create_clock -name clk -period 888
set_input_delay 60 -clock clk [all_inputs]
set_output_delay 200 -clock clk [all_outputs]

# DRIVE AND LOAD
# Each input is a released register's inverted output, which already drives
# released logic, so it takes one pin of the cone. Synthesis sees no wires,
# and a fanout bound keeps the cone's own nets short.
set_driving_cell -lib_cell SDFHx1_ASAP7_75t_R -pin QN [all_inputs]
set_load 1.0 [all_outputs]
set_max_fanout 8 [current_design]
set_max_fanout 1 [all_inputs]
