name,figure,value
hbp_lane,bench_egress_segments_per_kcycle,1000
hbp_lane,bench_ingress_segments_per_kcycle,1000
hbp_lane,bench_return_latency_cycles,7
hbp_lane,cell_area_um2,10557
hbp_lane,core_area_um2,34211
hbp_lane,die_area_um2,34668.7
hbp_lane,excepted_endpoints,0
hbp_lane,exceptions,3
hbp_lane,hold_slack_ns,0.01746
hbp_lane,period_ns,1.176
hbp_lane,power_mw,56.1373
hbp_lane,setup_slack_ns,0.073245
hbp_lane,synth_cells,40012
hbp_lane,timed_endpoints,73461
hbp_lane,wire_length_um,655498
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
hbp_slice,cell_area_um2,6755.1
hbp_slice,core_area_um2,224134
hbp_slice,die_area_um2,226211
hbp_slice,excepted_endpoints,4
hbp_slice,exceptions,7
hbp_slice,hold_slack_ns,0.014917
hbp_slice,max_delays_ns,1.176
hbp_slice,period_ns,1.176
hbp_slice,power_mw,252.888
hbp_slice,setup_slack_ns,0.022676
hbp_slice,synth_cells,20769
hbp_slice,timed_endpoints,32341
hbp_slice,wire_length_um,1.09704e+06
hbp_slice_a1,bench_egress_segments_per_kcycle,1000
hbp_slice_a1,bench_ingress_segments_per_kcycle,1000
hbp_slice_a1,bench_return_latency_cycles,7
hbp_slice_a1,cell_area_um2,6755.1
hbp_slice_a1,core_area_um2,224134
hbp_slice_a1,die_area_um2,226211
hbp_slice_a1,excepted_endpoints,4
hbp_slice_a1,exceptions,7
hbp_slice_a1,hold_slack_ns,0.014863
hbp_slice_a1,max_delays_ns,1.176
hbp_slice_a1,period_ns,1.176
hbp_slice_a1,power_mw,252.89
hbp_slice_a1,setup_slack_ns,0.022587
hbp_slice_a1,synth_cells,20809
hbp_slice_a1,timed_endpoints,32349
hbp_slice_a1,wire_length_um,1.09911e+06
