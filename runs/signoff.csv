name,figure,value
amla_bvh,bench_cycles,6527
amla_bvh,bench_traffic_end_ns,4165
amla_bvh,bench_traffic_start_ns,343
amla_bvh,bench_triangles_per_kcycle,956
amla_bvh,cell_area_um2,13770.2
amla_bvh,core_area_um2,24705.6
amla_bvh,die_area_um2,26236.6
amla_bvh,excepted_endpoints,0
amla_bvh,exceptions,2
amla_bvh,hold_slack_ns,0.007789
amla_bvh,period_ns,0.714
amla_bvh,power_mw,128.806
amla_bvh,setup_slack_ns,0.024512
amla_bvh,synth_cells,78207
amla_bvh,timed_endpoints,70242
amla_bvh,wire_length_um,534769
amla_bvh_1g6,bench_cycles,6527
amla_bvh_1g6,bench_traffic_end_ns,3646
amla_bvh_1g6,bench_traffic_start_ns,301
amla_bvh_1g6,bench_triangles_per_kcycle,956
amla_bvh_1g6,cell_area_um2,14849.5
amla_bvh_1g6,core_area_um2,24705.6
amla_bvh_1g6,die_area_um2,26236.6
amla_bvh_1g6,excepted_endpoints,0
amla_bvh_1g6,exceptions,2
amla_bvh_1g6,hold_slack_ns,0.007125
amla_bvh_1g6,period_ns,0.625
amla_bvh_1g6,power_mw,150.162
amla_bvh_1g6,setup_slack_ns,0.024415
amla_bvh_1g6,synth_cells,81435
amla_bvh_1g6,timed_endpoints,71486
amla_bvh_1g6,wire_length_um,552155
amla_bvh_b0,bench_cycles,6527
amla_bvh_b0,bench_traffic_end_ns,4165
amla_bvh_b0,bench_traffic_start_ns,343
amla_bvh_b0,bench_triangles_per_kcycle,956
amla_bvh_b0,cell_area_um2,13787.7
amla_bvh_b0,core_area_um2,24705.6
amla_bvh_b0,die_area_um2,26236.6
amla_bvh_b0,excepted_endpoints,0
amla_bvh_b0,exceptions,2
amla_bvh_b0,hold_slack_ns,0.002789
amla_bvh_b0,period_ns,0.714
amla_bvh_b0,power_mw,128.871
amla_bvh_b0,setup_slack_ns,0.024512
amla_bvh_b0,synth_cells,78207
amla_bvh_b0,timed_endpoints,70242
amla_bvh_b0,wire_length_um,535293
amla_bvh_b1,bench_cycles,6527
amla_bvh_b1,bench_traffic_end_ns,4165
amla_bvh_b1,bench_traffic_start_ns,343
amla_bvh_b1,bench_triangles_per_kcycle,956
amla_bvh_b1,cell_area_um2,13474.2
amla_bvh_b1,core_area_um2,24705.6
amla_bvh_b1,die_area_um2,26236.6
amla_bvh_b1,excepted_endpoints,0
amla_bvh_b1,exceptions,2
amla_bvh_b1,hold_slack_ns,0.003068
amla_bvh_b1,period_ns,0.714
amla_bvh_b1,power_mw,128.677
amla_bvh_b1,setup_slack_ns,0.029137
amla_bvh_b1,synth_cells,76113
amla_bvh_b1,timed_endpoints,68506
amla_bvh_b1,wire_length_um,522628
amla_bvh_dual,bench_cycles,3787
amla_bvh_dual,bench_traffic_end_ns,2202
amla_bvh_dual,bench_traffic_start_ns,301
amla_bvh_dual,bench_triangles_per_kcycle,1921
amla_bvh_dual,cell_area_um2,4913.59
amla_bvh_dual,core_area_um2,68926.9
amla_bvh_dual,die_area_um2,71620.5
amla_bvh_dual,excepted_endpoints,0
amla_bvh_dual,exceptions,2
amla_bvh_dual,hold_slack_ns,0.00861
amla_bvh_dual,period_ns,0.714
amla_bvh_dual,power_mw,287.08
amla_bvh_dual,setup_slack_ns,0.041379
amla_bvh_dual,synth_cells,19045
amla_bvh_dual,timed_endpoints,25406
amla_bvh_dual,wire_length_um,363136
amla_lane,bench_cycles,3787
amla_lane,bench_traffic_end_ns,2202
amla_lane,bench_traffic_start_ns,301
amla_lane,bench_triangles_per_kcycle,1921
amla_lane,cell_area_um2,13250.1
amla_lane,core_area_um2,24079.6
amla_lane,die_area_um2,24806.4
amla_lane,excepted_endpoints,0
amla_lane,exceptions,2
amla_lane,hold_slack_ns,0.008477
amla_lane,period_ns,0.714
amla_lane,power_mw,135.878
amla_lane,setup_slack_ns,0.007241
amla_lane,synth_cells,71080
amla_lane,timed_endpoints,62660
amla_lane,wire_length_um,530065
