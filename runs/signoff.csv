name,figure,value
xbs_slice,bench_throughput_gbps,576
xbs_slice,cell_area_um2,7654.97
xbs_slice,core_area_um2,19714
xbs_slice,die_area_um2,20951.1
xbs_slice,excepted_endpoints,8
xbs_slice,exceptions,6
xbs_slice,hold_slack_ns,0.005152
xbs_slice,max_delays_ns,0.888889
xbs_slice,outline_aspect,1.19894
xbs_slice,period_ns,0.888889
xbs_slice,power_mw,113.31
xbs_slice,setup_slack_ns,0.116299
xbs_slice,synth_cells,35675
xbs_slice,timed_endpoints,51914
xbs_slice,wire_length_um,376618
xbs_slice_c,bench_throughput_gbps,576
xbs_slice_c,cell_area_um2,7691.1
xbs_slice_c,core_area_um2,16656.5
xbs_slice_c,die_area_um2,17790.2
xbs_slice_c,excepted_endpoints,8
xbs_slice_c,exceptions,6
xbs_slice_c,hold_slack_ns,0.006471
xbs_slice_c,max_delays_ns,0.888889
xbs_slice_c,outline_aspect,1
xbs_slice_c,period_ns,0.888889
xbs_slice_c,power_mw,113.191
xbs_slice_c,setup_slack_ns,0.044576
xbs_slice_c,synth_cells,35740
xbs_slice_c,timed_endpoints,51914
xbs_slice_c,wire_length_um,368506
xbs_slice_eco1,bench_throughput_gbps,576
xbs_slice_eco1,cell_area_um2,7767.07
xbs_slice_eco1,core_area_um2,19714
xbs_slice_eco1,die_area_um2,20951.1
xbs_slice_eco1,excepted_endpoints,8
xbs_slice_eco1,exceptions,6
xbs_slice_eco1,hold_slack_ns,0.005539
xbs_slice_eco1,max_delays_ns,0.888889
xbs_slice_eco1,outline_aspect,1.19894
xbs_slice_eco1,period_ns,0.888889
xbs_slice_eco1,power_mw,113.24
xbs_slice_eco1,setup_slack_ns,0.034981
xbs_slice_eco1,synth_cells,35214
xbs_slice_eco1,timed_endpoints,51888
xbs_slice_eco1,wire_length_um,364251
xbs_slice_g125,bench_throughput_gbps,576
xbs_slice_g125,cell_area_um2,7662.88
xbs_slice_g125,core_area_um2,19714
xbs_slice_g125,die_area_um2,20951.1
xbs_slice_g125,excepted_endpoints,8
xbs_slice_g125,exceptions,6
xbs_slice_g125,hold_slack_ns,0.005782
xbs_slice_g125,max_delays_ns,0.8
xbs_slice_g125,outline_aspect,1.19894
xbs_slice_g125,period_ns,0.8
xbs_slice_g125,power_mw,126.091
xbs_slice_g125,setup_slack_ns,0.022563
xbs_slice_g125,synth_cells,35855
xbs_slice_g125,timed_endpoints,51894
xbs_slice_g125,wire_length_um,376221
xbs_slice_revb,bench_throughput_gbps,576
xbs_slice_revb,cell_area_um2,7654.97
xbs_slice_revb,core_area_um2,19714
xbs_slice_revb,die_area_um2,20951.1
xbs_slice_revb,eco_changed_share,0.00626252
xbs_slice_revb,excepted_endpoints,8
xbs_slice_revb,exceptions,6
xbs_slice_revb,hold_slack_ns,0.005152
xbs_slice_revb,max_delays_ns,0.888889
xbs_slice_revb,outline_aspect,1.19894
xbs_slice_revb,period_ns,0.888889
xbs_slice_revb,power_mw,113.631
xbs_slice_revb,setup_slack_ns,0.116334
xbs_slice_revb,synth_cells,35675
xbs_slice_revb,timed_endpoints,51914
xbs_slice_revb,wire_length_um,389695
xbs_slice_revb_eco1,bench_throughput_gbps,576
xbs_slice_revb_eco1,cell_area_um2,7767.07
xbs_slice_revb_eco1,core_area_um2,19714
xbs_slice_revb_eco1,die_area_um2,20951.1
xbs_slice_revb_eco1,eco_changed_share,0
xbs_slice_revb_eco1,excepted_endpoints,8
xbs_slice_revb_eco1,exceptions,6
xbs_slice_revb_eco1,hold_slack_ns,0.006735
xbs_slice_revb_eco1,max_delays_ns,0.888889
xbs_slice_revb_eco1,outline_aspect,1.19894
xbs_slice_revb_eco1,period_ns,0.888889
xbs_slice_revb_eco1,power_mw,113.554
xbs_slice_revb_eco1,setup_slack_ns,0.035877
xbs_slice_revb_eco1,synth_cells,35214
xbs_slice_revb_eco1,timed_endpoints,51888
xbs_slice_revb_eco1,wire_length_um,377255
xbs_slice_revb_g125,bench_throughput_gbps,576
xbs_slice_revb_g125,cell_area_um2,7662.88
xbs_slice_revb_g125,core_area_um2,19714
xbs_slice_revb_g125,die_area_um2,20951.1
xbs_slice_revb_g125,eco_changed_share,0.00621871
xbs_slice_revb_g125,excepted_endpoints,8
xbs_slice_revb_g125,exceptions,6
xbs_slice_revb_g125,hold_slack_ns,0.005216
xbs_slice_revb_g125,max_delays_ns,0.8
xbs_slice_revb_g125,outline_aspect,1.19894
xbs_slice_revb_g125,period_ns,0.8
xbs_slice_revb_g125,power_mw,126.451
xbs_slice_revb_g125,setup_slack_ns,0.022563
xbs_slice_revb_g125,synth_cells,35855
xbs_slice_revb_g125,timed_endpoints,51894
xbs_slice_revb_g125,wire_length_um,389327
