name,figure,value
siso_cluster,bench_lane_symbols_per_cycle,1
siso_cluster,cell_area_um2,2801.04
siso_cluster,core_area_um2,70069.4
siso_cluster,die_area_um2,71314.6
siso_cluster,excepted_endpoints,0
siso_cluster,exceptions,2
siso_cluster,hold_slack_ns,0.010296
siso_cluster,period_ns,1
siso_cluster,power_mw,411.072
siso_cluster,setup_slack_ns,0.023019
siso_cluster,synth_cells,17935
siso_cluster,timed_endpoints,11218
siso_cluster,wire_length_um,152387
siso_lane,bench_lane_symbols_per_cycle,1
siso_lane,cell_area_um2,2575.02
siso_lane,core_area_um2,6560.77
siso_lane,die_area_um2,6718.46
siso_lane,excepted_endpoints,0
siso_lane,exceptions,2
siso_lane,hold_slack_ns,0.012134
siso_lane,period_ns,1
siso_lane,power_mw,49.8486
siso_lane,setup_slack_ns,0.011859
siso_lane,synth_cells,19340
siso_lane,timed_endpoints,8833
siso_lane,wire_length_um,79844.9
siso_lane_g12,bench_lane_symbols_per_cycle,1
siso_lane_g12,cell_area_um2,2843.03
siso_lane_g12,core_area_um2,6560.77
siso_lane_g12,die_area_um2,6718.46
siso_lane_g12,excepted_endpoints,0
siso_lane_g12,exceptions,2
siso_lane_g12,hold_slack_ns,0.007892
siso_lane_g12,period_ns,0.833
siso_lane_g12,power_mw,60.9062
siso_lane_g12,setup_slack_ns,0.010829
siso_lane_g12,synth_cells,19340
siso_lane_g12,timed_endpoints,8833
siso_lane_g12,wire_length_um,82389.4
