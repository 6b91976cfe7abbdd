name,figure,value
situla_rob,bench_cycles,5098
situla_rob,bench_head_latency_cycles,5
situla_rob,bench_steady_from_ns,1242.3
situla_rob,bench_steady_to_ns,5952.1
situla_rob,bench_sustained_uops_per_cycle,4
situla_rob,cell_area_um2,6859.29
situla_rob,core_area_um2,17087.5
situla_rob,die_area_um2,18266.7
situla_rob,excepted_endpoints,100
situla_rob,exceptions,14
situla_rob,hold_slack_ns,0.012178
situla_rob,max_delays_ns,15.058
situla_rob,period_ns,1.176
situla_rob,power_mw,98.6441
situla_rob,setup_slack_ns,0.018816
situla_rob,synth_cells,46771
situla_rob,timed_endpoints,26122
situla_rob,wire_length_um,420828
situla_rob_950,bench_cycles,5099
situla_rob_950,bench_head_latency_cycles,5
situla_rob_950,bench_steady_from_ns,1116.5
situla_rob_950,bench_steady_to_ns,5324.5
situla_rob_950,bench_sustained_uops_per_cycle,4
situla_rob_950,cell_area_um2,6916.99
situla_rob_950,core_area_um2,17087.5
situla_rob_950,die_area_um2,18266.7
situla_rob_950,excepted_endpoints,100
situla_rob_950,exceptions,14
situla_rob_950,hold_slack_ns,0.013538
situla_rob_950,max_delays_ns,14.63
situla_rob_950,period_ns,1.052
situla_rob_950,power_mw,106.587
situla_rob_950,setup_slack_ns,0.015182
situla_rob_950,synth_cells,46771
situla_rob_950,timed_endpoints,26122
situla_rob_950,wire_length_um,423185
