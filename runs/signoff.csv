name,figure,value
asarum_map,bench_lane_mbps,155.53
asarum_map,bench_pass_latency_cycles,10
asarum_map,cell_area_um2,163135
asarum_map,core_area_um2,5.61345e+06
asarum_map,die_area_um2,5.65306e+06
asarum_map,excepted_endpoints,336
asarum_map,exceptions,12
asarum_map,hold_slack_ns,0.104553
asarum_map,max_delays_ns,7.348
asarum_map,period_ns,7.348
asarum_map,power_mw,91.4093
asarum_map,setup_slack_ns,0.185662
asarum_map,synth_cells,3639
asarum_map,timed_endpoints,8893
asarum_map,wire_length_um,1.23444e+06
asarum_map_eco,bench_lane_mbps,155.53
asarum_map_eco,bench_pass_latency_cycles,10
asarum_map_eco,cell_area_um2,178967
asarum_map_eco,core_area_um2,5.61345e+06
asarum_map_eco,die_area_um2,5.65306e+06
asarum_map_eco,excepted_endpoints,178
asarum_map_eco,exceptions,12
asarum_map_eco,hold_slack_ns,0.0466
asarum_map_eco,max_delays_ns,7.348
asarum_map_eco,period_ns,7.348
asarum_map_eco,power_mw,99.293
asarum_map_eco,setup_slack_ns,0.500205
asarum_map_eco,synth_cells,3639
asarum_map_eco,timed_endpoints,5555
asarum_map_eco,wire_length_um,1.27102e+06
asarum_map_fix,bench_lane_mbps,155.53
asarum_map_fix,bench_pass_latency_cycles,10
asarum_map_fix,cell_area_um2,178967
asarum_map_fix,core_area_um2,5.61345e+06
asarum_map_fix,die_area_um2,5.65306e+06
asarum_map_fix,excepted_endpoints,178
asarum_map_fix,exceptions,12
asarum_map_fix,hold_slack_ns,0.0466
asarum_map_fix,max_delays_ns,7.348
asarum_map_fix,period_ns,7.348
asarum_map_fix,power_mw,100.603
asarum_map_fix,setup_slack_ns,0.500196
asarum_map_fix,synth_cells,3639
asarum_map_fix,timed_endpoints,5555
asarum_map_fix,wire_length_um,1.27102e+06
map_lane,bench_lane_mbps,155.53
map_lane,bench_pass_latency_cycles,10
map_lane,cell_area_um2,199853
map_lane,core_area_um2,1.06992e+06
map_lane,die_area_um2,1.08598e+06
map_lane,excepted_endpoints,0
map_lane,exceptions,5
map_lane,hold_slack_ns,0.047335
map_lane,period_ns,7.348
map_lane,power_mw,20.0182
map_lane,setup_slack_ns,1.44443
map_lane,synth_cells,7635
map_lane,timed_endpoints,8830
map_lane,wire_length_um,628366
map_lane_eco,bench_lane_mbps,155.53
map_lane_eco,bench_pass_latency_cycles,10
map_lane_eco,cell_area_um2,217557
map_lane_eco,core_area_um2,1.06992e+06
map_lane_eco,die_area_um2,1.08598e+06
map_lane_eco,excepted_endpoints,0
map_lane_eco,exceptions,5
map_lane_eco,hold_slack_ns,0.059454
map_lane_eco,period_ns,7.348
map_lane_eco,power_mw,21.3156
map_lane_eco,setup_slack_ns,1.38105
map_lane_eco,synth_cells,7635
map_lane_eco,timed_endpoints,5281
map_lane_eco,wire_length_um,661727
map_lane_fix,bench_lane_mbps,155.53
map_lane_fix,bench_pass_latency_cycles,10
map_lane_fix,cell_area_um2,226740
map_lane_fix,core_area_um2,1.06992e+06
map_lane_fix,die_area_um2,1.08598e+06
map_lane_fix,excepted_endpoints,0
map_lane_fix,exceptions,5
map_lane_fix,hold_slack_ns,0.087797
map_lane_fix,period_ns,7.348
map_lane_fix,power_mw,21.643
map_lane_fix,setup_slack_ns,0.508789
map_lane_fix,synth_cells,7861
map_lane_fix,timed_endpoints,5317
map_lane_fix,wire_length_um,731120
