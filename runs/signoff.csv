name,figure,value
dmap,bench_collide_throughput_meps,548.7
dmap,bench_latency_cycles,20
dmap,bench_mixed_end_ns,129578
dmap,bench_mixed_start_ns,47901.4
dmap,bench_throughput_meps,1106
dmap,cell_area_um2,12723.3
dmap,core_area_um2,26376.7
dmap,die_area_um2,38288.7
dmap,excepted_endpoints,15286
dmap,exceptions,39
dmap,hold_slack_ns,0.009556
dmap,max_delays_ns,17.021
dmap,period_ns,0.9042
dmap,power_mw,75.7847
dmap,setup_slack_ns,0.026146
dmap,synth_cells,71128
dmap,timed_endpoints,65896
dmap,wire_length_um,444143
dmap_1228,bench_collide_throughput_meps,609.6
dmap_1228,bench_latency_cycles,20
dmap_1228,bench_mixed_end_ns,116647
dmap_1228,bench_mixed_start_ns,43136.7
dmap_1228,bench_throughput_meps,1228.8
dmap_1228,cell_area_um2,12523.5
dmap_1228,core_area_um2,26376.7
dmap_1228,die_area_um2,38288.7
dmap_1228,excepted_endpoints,15326
dmap_1228,exceptions,39
dmap_1228,hold_slack_ns,0.009563
dmap_1228,max_delays_ns,16.569
dmap_1228,period_ns,0.8138
dmap_1228,power_mw,81.4954
dmap_1228,setup_slack_ns,0.019938
dmap_1228,synth_cells,71128
dmap_1228,timed_endpoints,65916
dmap_1228,wire_length_um,437379
dmap_1228_stall,bench_collide_throughput_meps,609.6
dmap_1228_stall,bench_latency_cycles,20
dmap_1228_stall,bench_mixed_end_ns,116647
dmap_1228_stall,bench_mixed_start_ns,43136.7
dmap_1228_stall,bench_throughput_meps,1228.8
dmap_1228_stall,cell_area_um2,12717.5
dmap_1228_stall,core_area_um2,26376.7
dmap_1228_stall,die_area_um2,38288.7
dmap_1228_stall,excepted_endpoints,8300
dmap_1228_stall,exceptions,36
dmap_1228_stall,hold_slack_ns,0.009555
dmap_1228_stall,max_delays_ns,13.3138
dmap_1228_stall,period_ns,0.8138
dmap_1228_stall,power_mw,82.3945
dmap_1228_stall,setup_slack_ns,0.02403
dmap_1228_stall,synth_cells,71525
dmap_1228_stall,timed_endpoints,67848
dmap_1228_stall,wire_length_um,448999
dmap_stall,bench_collide_throughput_meps,548.7
dmap_stall,bench_latency_cycles,20
dmap_stall,bench_mixed_end_ns,129578
dmap_stall,bench_mixed_start_ns,47901.4
dmap_stall,bench_throughput_meps,1106
dmap_stall,cell_area_um2,13071.6
dmap_stall,core_area_um2,26376.7
dmap_stall,die_area_um2,38288.7
dmap_stall,excepted_endpoints,8274
dmap_stall,exceptions,36
dmap_stall,hold_slack_ns,0.009063
dmap_stall,max_delays_ns,13.4042
dmap_stall,period_ns,0.9042
dmap_stall,power_mw,77.5474
dmap_stall,setup_slack_ns,0.031002
dmap_stall,synth_cells,71525
dmap_stall,timed_endpoints,67822
dmap_stall,wire_length_um,457721
