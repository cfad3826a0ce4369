name,figure,value
mld,bench_line_cycles,256
mld,bench_workload_end_ns,36408.3
mld,bench_workload_start_ns,4708.3
mld,cell_area_um2,9894.83
mld,core_area_um2,28291.7
mld,die_area_um2,30039
mld,excepted_endpoints,316
mld,exceptions,9
mld,hold_slack_ns,0.008156
mld,max_delays_ns,0.888889
mld,period_ns,0.888889
mld,power_mw,77.6247
mld,setup_slack_ns,0.005897
mld,synth_cells,63456
mld,timed_endpoints,47539
mld,wire_length_um,371145
