name,figure,value
dmap,bench_latency_cycles,19
dmap,bench_throughput_meps,1103.4
dmap,cell_area_um2,17475.3
dmap,core_area_um2,34295.7
dmap,die_area_um2,47613.6
dmap,excepted_endpoints,8458
dmap,exceptions,36
dmap,hold_slack_ns,0.007201
dmap,max_delays_ns,13.4042
dmap,period_ns,0.9042
dmap,power_mw,78.5518
dmap,setup_slack_ns,0.019224
dmap,synth_cells,103949
dmap,timed_endpoints,79276
dmap,wire_length_um,651444
