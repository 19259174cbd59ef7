name,figure,value
griselinia_cs,bench_lanes,4
griselinia_cs,bench_slice_cycles,3853
griselinia_cs,bench_slice_interval_cycles,963
griselinia_cs,bench_window_end_ns,18474
griselinia_cs,bench_window_start_ns,7603
griselinia_cs,cell_area_um2,8188.14
griselinia_cs,core_area_um2,19727.1
griselinia_cs,die_area_um2,19727.1
griselinia_cs,excepted_endpoints,0
griselinia_cs,exceptions,1
griselinia_cs,hold_slack_ns,0.010668
griselinia_cs,lane_slice_interval_cycles,3852
griselinia_cs,period_ns,0.941
griselinia_cs,power_mw,41.6154
griselinia_cs,setup_slack_ns,0.034532
griselinia_cs,synth_cells,35591
griselinia_cs,timed_endpoints,74863
griselinia_cs,wire_length_um,310046
griselinia_cs_1200,bench_lanes,4
griselinia_cs_1200,bench_slice_cycles,3853
griselinia_cs_1200,bench_slice_interval_cycles,963
griselinia_cs_1200,bench_window_end_ns,16354
griselinia_cs_1200,bench_window_start_ns,6730
griselinia_cs_1200,cell_area_um2,8278.9
griselinia_cs_1200,core_area_um2,19727.1
griselinia_cs_1200,die_area_um2,19727.1
griselinia_cs_1200,excepted_endpoints,0
griselinia_cs_1200,exceptions,1
griselinia_cs_1200,hold_slack_ns,0.01114
griselinia_cs_1200,lane_slice_interval_cycles,3852
griselinia_cs_1200,period_ns,0.833
griselinia_cs_1200,power_mw,47.061
griselinia_cs_1200,setup_slack_ns,0.031485
griselinia_cs_1200,synth_cells,36507
griselinia_cs_1200,timed_endpoints,74863
griselinia_cs_1200,wire_length_um,307586
griselinia_cs_3lane,bench_lanes,3
griselinia_cs_3lane,bench_slice_cycles,3853
griselinia_cs_3lane,bench_slice_interval_cycles,1284
griselinia_cs_3lane,bench_window_end_ns,22219
griselinia_cs_3lane,bench_window_start_ns,7724
griselinia_cs_3lane,cell_area_um2,6506.47
griselinia_cs_3lane,core_area_um2,16157.9
griselinia_cs_3lane,die_area_um2,16157.9
griselinia_cs_3lane,excepted_endpoints,0
griselinia_cs_3lane,exceptions,1
griselinia_cs_3lane,hold_slack_ns,0.010893
griselinia_cs_3lane,lane_slice_interval_cycles,3852
griselinia_cs_3lane,period_ns,0.941
griselinia_cs_3lane,power_mw,31.9125
griselinia_cs_3lane,setup_slack_ns,0.027083
griselinia_cs_3lane,synth_cells,28274
griselinia_cs_3lane,timed_endpoints,59600
griselinia_cs_3lane,wire_length_um,251614
griselinia_cs_eco1,bench_lanes,4
griselinia_cs_eco1,bench_slice_cycles,3853
griselinia_cs_eco1,bench_slice_interval_cycles,963
griselinia_cs_eco1,bench_window_end_ns,18474
griselinia_cs_eco1,bench_window_start_ns,7603
griselinia_cs_eco1,cell_area_um2,8165.08
griselinia_cs_eco1,core_area_um2,19727.1
griselinia_cs_eco1,die_area_um2,19727.1
griselinia_cs_eco1,excepted_endpoints,0
griselinia_cs_eco1,exceptions,1
griselinia_cs_eco1,hold_slack_ns,0.001822
griselinia_cs_eco1,lane_slice_interval_cycles,3852
griselinia_cs_eco1,period_ns,0.941
griselinia_cs_eco1,power_mw,41.6069
griselinia_cs_eco1,setup_slack_ns,0.039097
griselinia_cs_eco1,synth_cells,35571
griselinia_cs_eco1,timed_endpoints,74863
griselinia_cs_eco1,wire_length_um,310911
