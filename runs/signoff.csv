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
cresset,cell_area_um2,14777.3
cresset,core_area_um2,84211.7
cresset,die_area_um2,86894.5
cresset,excepted_endpoints,372
cresset,exceptions,15
cresset,hold_slack_ns,0.000847
cresset,max_delays_ns,1.95429
cresset,period_ns,0.914286
cresset,power_mw,162.953
cresset,setup_slack_ns,0.026921
cresset,synth_cells,58665
cresset,timed_endpoints,95260
cresset,wire_length_um,1.9437e+06
plane,bench_cycles,19236
plane,bench_lane_skew_plane0_ns,20.481
plane,bench_lane_skew_plane1_ns,20.479
plane,bench_lane_skew_plane2_ns,20.479
plane,bench_lane_skew_plane3_ns,20.479
plane,bench_ppm_least_headroom_words,8
plane,bench_ppm_overflows,0
plane,cell_area_um2,2276
plane,core_area_um2,4384.73
plane,die_area_um2,4680.53
plane,excepted_endpoints,684
plane,exceptions,17
plane,hold_slack_ns,0.011236
plane,max_delays_ns,0.88
plane,period_ns,0.914286
plane,power_mw,4.45539
plane,setup_slack_ns,0.092407
plane,synth_cells,8373
plane,timed_endpoints,17762
plane,wire_length_um,65020.1
