name,figure,value
mld-base,bench_cycles,11454
mld-base,bench_in_samples_per_cycle,4
mld-base,bench_out_samples_per_lane_cycle,1.0022
mld-base,bench_slow_output_in_samples_per_cycle,2.6366
mld-base,cell_area_um2,8847.76
mld-base,core_area_um2,32118.2
mld-base,die_area_um2,32517.4
mld-base,excepted_endpoints,760
mld-base,exceptions,10
mld-base,hold_slack_ns,0.007322
mld-base,max_delays_ns,0.888
mld-base,period_ns,0.888
mld-base,power_mw,97.6989
mld-base,setup_slack_ns,0.076176
mld-base,synth_cells,46112
mld-base,timed_endpoints,47764
mld-base,wire_length_um,592445
mld-strip,bench_cycles,11454
mld-strip,bench_in_samples_per_cycle,4
mld-strip,bench_out_samples_per_lane_cycle,1.0022
mld-strip,bench_slow_output_in_samples_per_cycle,2.6366
mld-strip,cell_area_um2,8908.06
mld-strip,core_area_um2,30708.5
mld-strip,die_area_um2,31100.9
mld-strip,excepted_endpoints,760
mld-strip,exceptions,10
mld-strip,hold_slack_ns,0.010761
mld-strip,max_delays_ns,0.888
mld-strip,period_ns,0.888
mld-strip,power_mw,97.728
mld-strip,setup_slack_ns,0.015992
mld-strip,synth_cells,46112
mld-strip,timed_endpoints,47764
mld-strip,wire_length_um,613090
