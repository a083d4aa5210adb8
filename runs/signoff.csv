name,figure,value
flow_stitcher,bench_cycles,18039
flow_stitcher,bench_drain_rate_milli,983
flow_stitcher,bench_dropped_descriptors,0
flow_stitcher,bench_lane_to_record_cycles,15
flow_stitcher,bench_latency_cycles,10
flow_stitcher,cell_area_um2,8828.23
flow_stitcher,core_area_um2,37123.6
flow_stitcher,die_area_um2,38842.9
flow_stitcher,excepted_endpoints,2046
flow_stitcher,exceptions,33
flow_stitcher,hold_slack_ns,0.009119
flow_stitcher,max_delays_ns,0.4
flow_stitcher,period_ns,0.94118
flow_stitcher,power_mw,97.0169
flow_stitcher,setup_slack_ns,0.088429
flow_stitcher,synth_cells,45952
flow_stitcher,timed_endpoints,56661
flow_stitcher,wire_length_um,530438
flow_stitcher_eco1,bench_cycles,18039
flow_stitcher_eco1,bench_drain_rate_milli,983
flow_stitcher_eco1,bench_dropped_descriptors,0
flow_stitcher_eco1,bench_lane_to_record_cycles,17
flow_stitcher_eco1,bench_latency_cycles,10
flow_stitcher_eco1,cell_area_um2,8619.36
flow_stitcher_eco1,core_area_um2,37123.6
flow_stitcher_eco1,die_area_um2,38842.9
flow_stitcher_eco1,excepted_endpoints,2046
flow_stitcher_eco1,exceptions,33
flow_stitcher_eco1,hold_slack_ns,0.010192
flow_stitcher_eco1,max_delays_ns,0.4
flow_stitcher_eco1,period_ns,0.94118
flow_stitcher_eco1,power_mw,97.3159
flow_stitcher_eco1,setup_slack_ns,0.088779
flow_stitcher_eco1,synth_cells,45638
flow_stitcher_eco1,timed_endpoints,56721
flow_stitcher_eco1,wire_length_um,509342
flow_stitcher_eco2,bench_cycles,18039
flow_stitcher_eco2,bench_drain_rate_milli,983
flow_stitcher_eco2,bench_dropped_descriptors,0
flow_stitcher_eco2,bench_lane_to_record_cycles,17
flow_stitcher_eco2,bench_latency_cycles,10
flow_stitcher_eco2,cell_area_um2,8746.21
flow_stitcher_eco2,core_area_um2,37123.6
flow_stitcher_eco2,die_area_um2,38842.9
flow_stitcher_eco2,excepted_endpoints,2046
flow_stitcher_eco2,exceptions,33
flow_stitcher_eco2,hold_slack_ns,0.010192
flow_stitcher_eco2,max_delays_ns,0.4
flow_stitcher_eco2,period_ns,0.94118
flow_stitcher_eco2,power_mw,97.3255
flow_stitcher_eco2,setup_slack_ns,0.088768
flow_stitcher_eco2,synth_cells,45638
flow_stitcher_eco2,timed_endpoints,56721
flow_stitcher_eco2,wire_length_um,510140
flow_stitcher_eco3,bench_cycles,18039
flow_stitcher_eco3,bench_drain_rate_milli,983
flow_stitcher_eco3,bench_dropped_descriptors,0
flow_stitcher_eco3,bench_lane_to_record_cycles,17
flow_stitcher_eco3,bench_latency_cycles,10
flow_stitcher_eco3,cell_area_um2,8746.21
flow_stitcher_eco3,core_area_um2,37123.6
flow_stitcher_eco3,die_area_um2,38842.9
flow_stitcher_eco3,excepted_endpoints,2046
flow_stitcher_eco3,exceptions,33
flow_stitcher_eco3,hold_slack_ns,0.010192
flow_stitcher_eco3,max_delays_ns,0.4
flow_stitcher_eco3,period_ns,0.94118
flow_stitcher_eco3,power_mw,97.3316
flow_stitcher_eco3,setup_slack_ns,0.050981
flow_stitcher_eco3,synth_cells,45491
flow_stitcher_eco3,timed_endpoints,56725
flow_stitcher_eco3,wire_length_um,510334
