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
mld-base-1250,bench_cycles,11454
mld-base-1250,bench_in_samples_per_cycle,4
mld-base-1250,bench_out_samples_per_lane_cycle,1.0022
mld-base-1250,bench_slow_output_in_samples_per_cycle,2.6366
mld-base-1250,cell_area_um2,8895.51
mld-base-1250,core_area_um2,32118.2
mld-base-1250,die_area_um2,32517.4
mld-base-1250,excepted_endpoints,762
mld-base-1250,exceptions,10
mld-base-1250,hold_slack_ns,0.010193
mld-base-1250,max_delays_ns,0.8
mld-base-1250,period_ns,0.8
mld-base-1250,power_mw,107.724
mld-base-1250,setup_slack_ns,0.038161
mld-base-1250,synth_cells,46801
mld-base-1250,timed_endpoints,47772
mld-base-1250,wire_length_um,603469
mld-base-eco,bench_cycles,11454
mld-base-eco,bench_in_samples_per_cycle,4
mld-base-eco,bench_out_samples_per_lane_cycle,1.0022
mld-base-eco,bench_slow_output_in_samples_per_cycle,2.6366
mld-base-eco,cell_area_um2,8876.35
mld-base-eco,core_area_um2,32118.2
mld-base-eco,die_area_um2,32517.4
mld-base-eco,excepted_endpoints,762
mld-base-eco,exceptions,10
mld-base-eco,hold_slack_ns,0.007322
mld-base-eco,max_delays_ns,0.888
mld-base-eco,period_ns,0.888
mld-base-eco,power_mw,97.7217
mld-base-eco,setup_slack_ns,0.033462
mld-base-eco,synth_cells,46390
mld-base-eco,timed_endpoints,47772
mld-base-eco,wire_length_um,596452
mld-base-metal,bench_cycles,12202
mld-base-metal,bench_in_samples_per_cycle,4
mld-base-metal,bench_out_samples_per_lane_cycle,1.0022
mld-base-metal,bench_slow_output_in_samples_per_cycle,2.6366
mld-base-metal,cell_area_um2,9043.62
mld-base-metal,core_area_um2,32118.2
mld-base-metal,die_area_um2,32517.4
mld-base-metal,excepted_endpoints,764
mld-base-metal,exceptions,10
mld-base-metal,hold_slack_ns,0.010207
mld-base-metal,max_delays_ns,0.8
mld-base-metal,period_ns,0.8
mld-base-metal,power_mw,108.185
mld-base-metal,setup_slack_ns,0.028932
mld-base-metal,synth_cells,46892
mld-base-metal,timed_endpoints,47844
mld-base-metal,wire_length_um,600753
mld-base-power,bench_cycles,12202
mld-base-power,bench_in_samples_per_cycle,4
mld-base-power,bench_out_samples_per_lane_cycle,1.0022
mld-base-power,bench_slow_output_in_samples_per_cycle,2.6366
mld-base-power,cell_area_um2,8937.04
mld-base-power,core_area_um2,32118.2
mld-base-power,die_area_um2,32517.4
mld-base-power,excepted_endpoints,768
mld-base-power,exceptions,10
mld-base-power,hold_slack_ns,0.010451
mld-base-power,max_delays_ns,0.8
mld-base-power,period_ns,0.8
mld-base-power,power_mw,90.1768
mld-base-power,setup_slack_ns,0.035322
mld-base-power,synth_cells,46875
mld-base-power,timed_endpoints,47936
mld-base-power,wire_length_um,595182
mld-base-spare,bench_cycles,12202
mld-base-spare,bench_in_samples_per_cycle,4
mld-base-spare,bench_out_samples_per_lane_cycle,1.0022
mld-base-spare,bench_slow_output_in_samples_per_cycle,2.6366
mld-base-spare,cell_area_um2,9043.62
mld-base-spare,core_area_um2,32118.2
mld-base-spare,die_area_um2,32517.4
mld-base-spare,excepted_endpoints,762
mld-base-spare,exceptions,10
mld-base-spare,hold_slack_ns,0.010207
mld-base-spare,max_delays_ns,0.8
mld-base-spare,period_ns,0.8
mld-base-spare,power_mw,108.184
mld-base-spare,setup_slack_ns,0.028893
mld-base-spare,synth_cells,46991
mld-base-spare,timed_endpoints,47842
mld-base-spare,wire_length_um,600620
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
mld-strip-1250,bench_cycles,11454
mld-strip-1250,bench_in_samples_per_cycle,4
mld-strip-1250,bench_out_samples_per_lane_cycle,1.0022
mld-strip-1250,bench_slow_output_in_samples_per_cycle,2.6366
mld-strip-1250,cell_area_um2,8859.14
mld-strip-1250,core_area_um2,30708.5
mld-strip-1250,die_area_um2,31100.9
mld-strip-1250,excepted_endpoints,762
mld-strip-1250,exceptions,10
mld-strip-1250,hold_slack_ns,0.010303
mld-strip-1250,max_delays_ns,0.8
mld-strip-1250,period_ns,0.8
mld-strip-1250,power_mw,107.693
mld-strip-1250,setup_slack_ns,0.015823
mld-strip-1250,synth_cells,46801
mld-strip-1250,timed_endpoints,47772
mld-strip-1250,wire_length_um,610018
mld-strip-eco,bench_cycles,11454
mld-strip-eco,bench_in_samples_per_cycle,4
mld-strip-eco,bench_out_samples_per_lane_cycle,1.0022
mld-strip-eco,bench_slow_output_in_samples_per_cycle,2.6366
mld-strip-eco,cell_area_um2,8936.65
mld-strip-eco,core_area_um2,30708.5
mld-strip-eco,die_area_um2,31100.9
mld-strip-eco,excepted_endpoints,762
mld-strip-eco,exceptions,10
mld-strip-eco,hold_slack_ns,0.010761
mld-strip-eco,max_delays_ns,0.888
mld-strip-eco,period_ns,0.888
mld-strip-eco,power_mw,97.7529
mld-strip-eco,setup_slack_ns,0.015933
mld-strip-eco,synth_cells,46390
mld-strip-eco,timed_endpoints,47772
mld-strip-eco,wire_length_um,617622
mld-strip-metal,bench_cycles,12202
mld-strip-metal,bench_in_samples_per_cycle,4
mld-strip-metal,bench_out_samples_per_lane_cycle,1.0022
mld-strip-metal,bench_slow_output_in_samples_per_cycle,2.6366
mld-strip-metal,cell_area_um2,9013.31
mld-strip-metal,core_area_um2,30708.5
mld-strip-metal,die_area_um2,31100.9
mld-strip-metal,excepted_endpoints,764
mld-strip-metal,exceptions,10
mld-strip-metal,hold_slack_ns,0.010169
mld-strip-metal,max_delays_ns,0.8
mld-strip-metal,period_ns,0.8
mld-strip-metal,power_mw,108.166
mld-strip-metal,setup_slack_ns,0.013295
mld-strip-metal,synth_cells,46892
mld-strip-metal,timed_endpoints,47844
mld-strip-metal,wire_length_um,614230
mld-strip-power,bench_cycles,12202
mld-strip-power,bench_in_samples_per_cycle,4
mld-strip-power,bench_out_samples_per_lane_cycle,1.0022
mld-strip-power,bench_slow_output_in_samples_per_cycle,2.6366
mld-strip-power,cell_area_um2,8952.7
mld-strip-power,core_area_um2,30708.5
mld-strip-power,die_area_um2,31100.9
mld-strip-power,excepted_endpoints,768
mld-strip-power,exceptions,10
mld-strip-power,hold_slack_ns,0.006727
mld-strip-power,max_delays_ns,0.8
mld-strip-power,period_ns,0.8
mld-strip-power,power_mw,90.5503
mld-strip-power,setup_slack_ns,0.026051
mld-strip-power,synth_cells,46875
mld-strip-power,timed_endpoints,47936
mld-strip-power,wire_length_um,613811
mld-strip-spare,bench_cycles,12202
mld-strip-spare,bench_in_samples_per_cycle,4
mld-strip-spare,bench_out_samples_per_lane_cycle,1.0022
mld-strip-spare,bench_slow_output_in_samples_per_cycle,2.6366
mld-strip-spare,cell_area_um2,9013.31
mld-strip-spare,core_area_um2,30708.5
mld-strip-spare,die_area_um2,31100.9
mld-strip-spare,excepted_endpoints,762
mld-strip-spare,exceptions,10
mld-strip-spare,hold_slack_ns,0.010169
mld-strip-spare,max_delays_ns,0.8
mld-strip-spare,period_ns,0.8
mld-strip-spare,power_mw,108.165
mld-strip-spare,setup_slack_ns,0.013295
mld-strip-spare,synth_cells,46991
mld-strip-spare,timed_endpoints,47842
mld-strip-spare,wire_length_um,614089
