name,figure,value
hbp_lane,bench_egress_segments_per_kcycle,1000
hbp_lane,bench_ingress_segments_per_kcycle,1000
hbp_lane,bench_return_latency_cycles,7
hbp_lane,cell_area_um2,10700
hbp_lane,core_area_um2,34022.5
hbp_lane,die_area_um2,34478.3
hbp_lane,excepted_endpoints,0
hbp_lane,exceptions,3
hbp_lane,hold_slack_ns,0.015915
hbp_lane,period_ns,1.176
hbp_lane,power_mw,55.9213
hbp_lane,setup_slack_ns,0.077942
hbp_lane,synth_cells,39357
hbp_lane,timed_endpoints,73021
hbp_lane,wire_length_um,647596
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
hbp_sched,power_mw,9.8286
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
hbp_sched_a1,power_mw,9.82958
hbp_sched_a1,setup_slack_ns,0.098807
hbp_sched_a1,synth_cells,12076
hbp_sched_a1,timed_endpoints,14407
hbp_sched_a1,wire_length_um,79242.5
hbp_slice,bench_egress_segments_per_kcycle,1000
hbp_slice,bench_ingress_segments_per_kcycle,1000
hbp_slice,bench_return_latency_cycles,7
hbp_slice,cell_area_um2,7013.36
hbp_slice,core_area_um2,223171
hbp_slice,die_area_um2,225244
hbp_slice,excepted_endpoints,4
hbp_slice,exceptions,7
hbp_slice,hold_slack_ns,0.018358
hbp_slice,max_delays_ns,1.176
hbp_slice,period_ns,1.176
hbp_slice,power_mw,252.223
hbp_slice,setup_slack_ns,0.003932
hbp_slice,synth_cells,21020
hbp_slice,timed_endpoints,32339
hbp_slice,wire_length_um,1.10347e+06
hbp_slice_a1,bench_egress_segments_per_kcycle,1000
hbp_slice_a1,bench_ingress_segments_per_kcycle,1000
hbp_slice_a1,bench_return_latency_cycles,7
hbp_slice_a1,cell_area_um2,7013.36
hbp_slice_a1,core_area_um2,223171
hbp_slice_a1,die_area_um2,225244
hbp_slice_a1,excepted_endpoints,4
hbp_slice_a1,exceptions,7
hbp_slice_a1,hold_slack_ns,0.018358
hbp_slice_a1,max_delays_ns,1.176
hbp_slice_a1,period_ns,1.176
hbp_slice_a1,power_mw,252.224
hbp_slice_a1,setup_slack_ns,0.003906
hbp_slice_a1,synth_cells,20827
hbp_slice_a1,timed_endpoints,32347
hbp_slice_a1,wire_length_um,1.10553e+06
