name,figure,value
cresset,bench_cycles,11270
cresset,bench_lane_skew_plane0_ns,20.481
cresset,bench_lane_skew_plane1_ns,20.479
cresset,bench_lane_skew_plane2_ns,20.479
cresset,bench_lane_skew_plane3_ns,20.479
cresset,bench_lane_to_egress_cycles,30
cresset,bench_sustained_gbps,400
cresset,cell_area_um2,15648.1
cresset,core_area_um2,84211.7
cresset,die_area_um2,86894.5
cresset,excepted_endpoints,206
cresset,exceptions,10
cresset,hold_slack_ns,-0.001529
cresset,max_delays_ns,1.55429
cresset,period_ns,0.914286
cresset,power_mw,175.632
cresset,setup_slack_ns,0.01186
cresset,synth_cells,58759
cresset,timed_endpoints,95670
cresset,wire_length_um,2.09445e+06
plane,bench_cycles,13846
plane,bench_lane_skew_plane0_ns,20.481
plane,bench_lane_skew_plane1_ns,20.479
plane,bench_lane_skew_plane2_ns,20.479
plane,bench_lane_skew_plane3_ns,20.479
plane,cell_area_um2,2429.47
plane,core_area_um2,4384.73
plane,die_area_um2,4680.53
plane,excepted_endpoints,364
plane,exceptions,12
plane,hold_slack_ns,0.010152
plane,max_delays_ns,0.64
plane,period_ns,0.914286
plane,power_mw,4.09022
plane,setup_slack_ns,0.090285
plane,synth_cells,8373
plane,timed_endpoints,17776
plane,wire_length_um,63550.4
