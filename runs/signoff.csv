name,figure,value
map_lane,bench_lane_mbps,155.53
map_lane,bench_pass_latency_cycles,10
map_lane,cell_area_um2,197454
map_lane,core_area_um2,1.06427e+06
map_lane,die_area_um2,1.08029e+06
map_lane,excepted_endpoints,0
map_lane,exceptions,5
map_lane,hold_slack_ns,0.06919
map_lane,period_ns,7.348
map_lane,power_mw,20.0394
map_lane,setup_slack_ns,1.23096
map_lane,synth_cells,7467
map_lane,timed_endpoints,8782
map_lane,wire_length_um,621755
