name,figure,value
hbp_lane,bench_egress_segments_per_kcycle,992
hbp_lane,bench_ingress_segments_per_kcycle,995
hbp_lane,bench_return_latency_cycles,7
hbp_lane,cell_area_um2,9710.94
hbp_lane,core_area_um2,33704.4
hbp_lane,die_area_um2,34157.1
hbp_lane,excepted_endpoints,0
hbp_lane,exceptions,3
hbp_lane,hold_slack_ns,0.006916
hbp_lane,period_ns,1.176
hbp_lane,power_mw,55.3883
hbp_lane,setup_slack_ns,0.090799
hbp_lane,synth_cells,34700
hbp_lane,timed_endpoints,67343
hbp_lane,wire_length_um,610390
