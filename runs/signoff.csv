name,figure,value
griselinia_cs,bench_lanes,4
griselinia_cs,bench_slice_cycles,3854
griselinia_cs,bench_slice_interval_cycles,963
griselinia_cs,bench_window_end_ns,18475
griselinia_cs,bench_window_start_ns,7604
griselinia_cs,cell_area_um2,8243.71
griselinia_cs,core_area_um2,19727.1
griselinia_cs,die_area_um2,19727.1
griselinia_cs,excepted_endpoints,0
griselinia_cs,exceptions,1
griselinia_cs,hold_slack_ns,0.011849
griselinia_cs,lane_slice_interval_cycles,3852
griselinia_cs,period_ns,0.941
griselinia_cs,power_mw,41.4947
griselinia_cs,setup_slack_ns,0.048382
griselinia_cs,synth_cells,35803
griselinia_cs,timed_endpoints,75156
griselinia_cs,wire_length_um,311096
griselinia_cs_1200,bench_lanes,4
griselinia_cs_1200,bench_slice_cycles,3854
griselinia_cs_1200,bench_slice_interval_cycles,963
griselinia_cs_1200,bench_window_end_ns,16355
griselinia_cs_1200,bench_window_start_ns,6731
griselinia_cs_1200,cell_area_um2,8341.79
griselinia_cs_1200,core_area_um2,19727.1
griselinia_cs_1200,die_area_um2,19727.1
griselinia_cs_1200,excepted_endpoints,0
griselinia_cs_1200,exceptions,1
griselinia_cs_1200,hold_slack_ns,0.012499
griselinia_cs_1200,lane_slice_interval_cycles,3852
griselinia_cs_1200,period_ns,0.833
griselinia_cs_1200,power_mw,47.2145
griselinia_cs_1200,setup_slack_ns,0.031865
griselinia_cs_1200,synth_cells,36605
griselinia_cs_1200,timed_endpoints,75156
griselinia_cs_1200,wire_length_um,311285
griselinia_cs_3lane,bench_lanes,3
griselinia_cs_3lane,bench_slice_cycles,3854
griselinia_cs_3lane,bench_slice_interval_cycles,1284
griselinia_cs_3lane,bench_window_end_ns,22220
griselinia_cs_3lane,bench_window_start_ns,7725
griselinia_cs_3lane,cell_area_um2,6573.48
griselinia_cs_3lane,core_area_um2,16157.9
griselinia_cs_3lane,die_area_um2,16157.9
griselinia_cs_3lane,excepted_endpoints,0
griselinia_cs_3lane,exceptions,1
griselinia_cs_3lane,hold_slack_ns,0.011878
griselinia_cs_3lane,lane_slice_interval_cycles,3852
griselinia_cs_3lane,period_ns,0.941
griselinia_cs_3lane,power_mw,31.882
griselinia_cs_3lane,setup_slack_ns,0.066783
griselinia_cs_3lane,synth_cells,28645
griselinia_cs_3lane,timed_endpoints,59893
griselinia_cs_3lane,wire_length_um,250203
griselinia_cs_eco1,bench_lanes,4
griselinia_cs_eco1,bench_slice_cycles,3854
griselinia_cs_eco1,bench_slice_interval_cycles,963
griselinia_cs_eco1,bench_window_end_ns,18475
griselinia_cs_eco1,bench_window_start_ns,7604
griselinia_cs_eco1,cell_area_um2,8243.71
griselinia_cs_eco1,core_area_um2,19727.1
griselinia_cs_eco1,die_area_um2,19727.1
griselinia_cs_eco1,excepted_endpoints,0
griselinia_cs_eco1,exceptions,1
griselinia_cs_eco1,hold_slack_ns,0.011849
griselinia_cs_eco1,lane_slice_interval_cycles,3852
griselinia_cs_eco1,period_ns,0.941
griselinia_cs_eco1,power_mw,41.4948
griselinia_cs_eco1,setup_slack_ns,0.048382
griselinia_cs_eco1,synth_cells,35785
griselinia_cs_eco1,timed_endpoints,75156
griselinia_cs_eco1,wire_length_um,311197
