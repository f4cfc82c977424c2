name,figure,value
cde_lane,bench_latency_cycles,73
cde_lane,bench_latency_jitter_cycles,0
cde_lane,bench_samples_per_cycle,9.6
cde_lane,cell_area_um2,3978.72
cde_lane,core_area_um2,7771.14
cde_lane,die_area_um2,8250.53
cde_lane,excepted_endpoints,42
cde_lane,exceptions,12
cde_lane,hold_slack_ns,0.002501
cde_lane,max_delays_ns,1.7
cde_lane,period_ns,1
cde_lane,power_mw,61.3357
cde_lane,setup_slack_ns,0.077197
cde_lane,synth_cells,21095
cde_lane,timed_endpoints,31294
cde_lane,wire_length_um,170534
cde_top,bench_latency_cycles,73
cde_top,bench_latency_jitter_cycles,0
cde_top,bench_samples_per_cycle,9.6
cde_top,cell_area_um2,1532.74
cde_top,core_area_um2,109343
cde_top,die_area_um2,110846
cde_top,excepted_endpoints,1304
cde_top,exceptions,19
cde_top,hold_slack_ns,0.007022
cde_top,max_delays_ns,3
cde_top,period_ns,1
cde_top,power_mw,515.652
cde_top,setup_slack_ns,0.119848
cde_top,synth_cells,5667
cde_top,timed_endpoints,23655
cde_top,wire_length_um,294836
