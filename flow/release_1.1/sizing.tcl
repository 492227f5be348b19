set sizing(cell_area) 7656.3
set sizing(flop_count) 10859
set sizing(macro_area) 15585.5
set sizing(blocked_area) 16748.1
set sizing(free_area) 15370.1
set sizing(die_width) 228.096
set sizing(die_height) 142.560
set sizing(margin) 0.54
set sizing(row_top) 84.576
set sizing(strip_depth) 6.210
set sizing(channel_density) 0.65
set sizing(channels) {{L0 17.260 24.624} {L2 58.064 65.448} {S0 98.888 105.408} {L4 138.848 146.232} {L6 179.672 186.192} {east 219.632 227.556}}
set sizing(macros) {{u_azimuth.u_line_bank\[0\].u_sram.u_macro} 0.540 0.576 MY {u_azimuth.u_line_bank\[1\].u_sram.u_macro} 24.624 0.576 R0 {u_azimuth.u_line_bank\[2\].u_sram.u_macro} 41.344 0.576 MY {u_azimuth.u_line_bank\[3\].u_sram.u_macro} 65.448 0.576 R0 {u_azimuth.u_sum_bank\[0\].u_sram.u_macro} 82.168 0.576 MY {u_azimuth.u_sum_bank\[1\].u_sram.u_macro} 105.408 0.576 R0 {u_azimuth.u_line_bank\[4\].u_sram.u_macro} 122.128 0.576 MY {u_azimuth.u_line_bank\[5\].u_sram.u_macro} 146.232 0.576 R0 {u_azimuth.u_line_bank\[6\].u_sram.u_macro} 162.952 0.576 MY {u_resample.u_line_buf\[0\].u_sram.u_macro} 186.192 0.576 R0 {u_resample.u_line_buf\[1\].u_sram.u_macro} 202.912 0.576 MY {u_resample.u_lane\[0\].u_kernel.u_macro} 196.832 85.584 R0 {u_resample.u_lane\[1\].u_kernel.u_macro} 202.912 85.584 MY}
