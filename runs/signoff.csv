name,figure,value
cresset,bench_cycles,13392
cresset,bench_lane_skew_plane0_ns,5.121
cresset,bench_lane_skew_plane1_ns,5.12
cresset,bench_lane_skew_plane2_ns,5.12
cresset,bench_lane_skew_plane3_ns,5.12
cresset,bench_lane_to_egress_cycles,30
cresset,bench_ppm_least_headroom_words,8
cresset,bench_ppm_overflows,0
cresset,bench_sustained_backlog_growth_beats,-0.2
cresset,bench_sustained_from_ns,2154.6
cresset,bench_sustained_gbps,400
cresset,bench_sustained_held_growth,0
cresset,bench_sustained_latency_growth_cycles,0
cresset,bench_sustained_to_ns,7274.6
cresset,cell_area_um2,14822.9
cresset,core_area_um2,84211.7
cresset,die_area_um2,86894.5
cresset,excepted_endpoints,372
cresset,exceptions,15
cresset,hold_slack_ns,0.000697
cresset,max_delays_ns,1.95429
cresset,period_ns,0.914286
cresset,power_mw,162.501
cresset,setup_slack_ns,0.040579
cresset,synth_cells,58744
cresset,timed_endpoints,95404
cresset,wire_length_um,1.93545e+06
plane,bench_cycles,19236
plane,bench_lane_skew_plane0_ns,20.481
plane,bench_lane_skew_plane1_ns,20.479
plane,bench_lane_skew_plane2_ns,20.479
plane,bench_lane_skew_plane3_ns,20.479
plane,bench_ppm_least_headroom_words,8
plane,bench_ppm_overflows,0
plane,cell_area_um2,2304.3
plane,core_area_um2,4384.73
plane,die_area_um2,4680.53
plane,excepted_endpoints,684
plane,exceptions,17
plane,hold_slack_ns,0.010055
plane,max_delays_ns,0.88
plane,period_ns,0.914286
plane,power_mw,4.48225
plane,setup_slack_ns,0.084364
plane,synth_cells,8536
plane,timed_endpoints,17822
plane,wire_length_um,64572
