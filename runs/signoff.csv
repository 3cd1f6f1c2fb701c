name,figure,value
hbp_lane,bench_egress_segments_per_kcycle,1000
hbp_lane,bench_ingress_segments_per_kcycle,1000
hbp_lane,bench_return_latency_cycles,7
hbp_lane,cell_area_um2,10688.9
hbp_lane,core_area_um2,34211
hbp_lane,die_area_um2,34668.7
hbp_lane,excepted_endpoints,0
hbp_lane,exceptions,3
hbp_lane,hold_slack_ns,0.013983
hbp_lane,period_ns,1.176
hbp_lane,power_mw,56.1273
hbp_lane,setup_slack_ns,0.075915
hbp_lane,synth_cells,41030
hbp_lane,timed_endpoints,74547
hbp_lane,wire_length_um,648285
hbp_sched,bench_egress_segments_per_kcycle,1000
hbp_sched,bench_ingress_segments_per_kcycle,1000
hbp_sched,bench_return_latency_cycles,7
hbp_sched,cell_area_um2,2359.01
hbp_sched,core_area_um2,5362.7
hbp_sched,die_area_um2,5528.5
hbp_sched,excepted_endpoints,0
hbp_sched,exceptions,3
hbp_sched,hold_slack_ns,0.017708
hbp_sched,period_ns,1.176
hbp_sched,power_mw,9.83261
hbp_sched,setup_slack_ns,0.101057
hbp_sched,synth_cells,12100
hbp_sched,timed_endpoints,14407
hbp_sched,wire_length_um,78931.1
hbp_sched_a1,bench_egress_segments_per_kcycle,1000
hbp_sched_a1,bench_ingress_segments_per_kcycle,1000
hbp_sched_a1,bench_return_latency_cycles,7
hbp_sched_a1,cell_area_um2,2359.01
hbp_sched_a1,core_area_um2,5362.7
hbp_sched_a1,die_area_um2,5528.5
hbp_sched_a1,excepted_endpoints,0
hbp_sched_a1,exceptions,3
hbp_sched_a1,hold_slack_ns,0.017325
hbp_sched_a1,period_ns,1.176
hbp_sched_a1,power_mw,9.8336
hbp_sched_a1,setup_slack_ns,0.098807
hbp_sched_a1,synth_cells,12076
hbp_sched_a1,timed_endpoints,14407
hbp_sched_a1,wire_length_um,79242.5
hbp_slice,bench_egress_segments_per_kcycle,1000
hbp_slice,bench_ingress_segments_per_kcycle,1000
hbp_slice,bench_return_latency_cycles,7
hbp_slice,cell_area_um2,6758.34
hbp_slice,core_area_um2,224134
hbp_slice,die_area_um2,226211
hbp_slice,excepted_endpoints,4
hbp_slice,exceptions,7
hbp_slice,hold_slack_ns,0.015
hbp_slice,max_delays_ns,1.176
hbp_slice,period_ns,1.176
hbp_slice,power_mw,252.741
hbp_slice,setup_slack_ns,0.042452
hbp_slice,synth_cells,20789
hbp_slice,timed_endpoints,32341
hbp_slice,wire_length_um,1.07283e+06
hbp_slice_a1,bench_egress_segments_per_kcycle,1000
hbp_slice_a1,bench_ingress_segments_per_kcycle,1000
hbp_slice_a1,bench_return_latency_cycles,7
hbp_slice_a1,cell_area_um2,6758.34
hbp_slice_a1,core_area_um2,224134
hbp_slice_a1,die_area_um2,226211
hbp_slice_a1,excepted_endpoints,4
hbp_slice_a1,exceptions,7
hbp_slice_a1,hold_slack_ns,0.01499
hbp_slice_a1,max_delays_ns,1.176
hbp_slice_a1,period_ns,1.176
hbp_slice_a1,power_mw,252.743
hbp_slice_a1,setup_slack_ns,0.042526
hbp_slice_a1,synth_cells,20846
hbp_slice_a1,timed_endpoints,32349
hbp_slice_a1,wire_length_um,1.07482e+06
