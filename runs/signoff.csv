name,figure,value
cde_lane,bench_latency_cycles,73
cde_lane,bench_latency_jitter_cycles,0
cde_lane,bench_samples_per_cycle,9.6
cde_lane,cell_area_um2,4372.61
cde_lane,core_area_um2,8132.14
cde_lane,die_area_um2,8622.03
cde_lane,excepted_endpoints,37
cde_lane,exceptions,11
cde_lane,hold_slack_ns,0.012065
cde_lane,max_delays_ns,1.2
cde_lane,period_ns,1
cde_lane,power_mw,62.8826
cde_lane,setup_slack_ns,0.068243
cde_lane,synth_cells,22672
cde_lane,timed_endpoints,21630
cde_lane,wire_length_um,183018
cde_top,bench_latency_cycles,73
cde_top,bench_latency_jitter_cycles,0
cde_top,bench_samples_per_cycle,9.6
cde_top,cell_area_um2,1811.55
cde_top,core_area_um2,107702
cde_top,die_area_um2,109207
cde_top,excepted_endpoints,991
cde_top,exceptions,16
cde_top,hold_slack_ns,0.010009
cde_top,max_delays_ns,3
cde_top,period_ns,1
cde_top,power_mw,529.071
cde_top,setup_slack_ns,0.140695
cde_top,synth_cells,5666
cde_top,timed_endpoints,15785
cde_top,wire_length_um,321671
