name,figure,value
rtr_port,bench_credit_cycles,6
rtr_port,bench_cycles,10155
rtr_port,bench_enter_crossing_gbps,3198
rtr_port,bench_latency_cycles,7
rtr_port,bench_throughput_gbps,3200
rtr_port,bench_turn_wrap_gbps,3200
rtr_port,bench_uniform_gbps,2032
rtr_port,cell_area_um2,6724.91
rtr_port,core_area_um2,11073.8
rtr_port,die_area_um2,11533.4
rtr_port,excepted_endpoints,0
rtr_port,exceptions,0
rtr_port,hold_slack_ns,0.007293
rtr_port,period_ns,0.8
rtr_port,power_mw,68.9905
rtr_port,setup_slack_ns,0.001313
rtr_port,synth_cells,32910
rtr_port,timed_endpoints,55890
rtr_port,wire_length_um,288045
rtr_top,bench_credit_cycles,6
rtr_top,bench_cycles,10155
rtr_top,bench_enter_crossing_gbps,3198
rtr_top,bench_latency_cycles,7
rtr_top,bench_throughput_gbps,3200
rtr_top,bench_turn_wrap_gbps,3200
rtr_top,bench_uniform_gbps,2032
rtr_top,cell_area_um2,6700.9
rtr_top,core_area_um2,151812
rtr_top,die_area_um2,153600
rtr_top,excepted_endpoints,2219
rtr_top,exceptions,16
rtr_top,hold_slack_ns,0.003539
rtr_top,max_delays_ns,0.8
rtr_top,period_ns,6.4
rtr_top,power_mw,609.651
rtr_top,setup_slack_ns,0.003838
rtr_top,synth_cells,30930
rtr_top,timed_endpoints,27901
rtr_top,wire_length_um,1.85537e+06
