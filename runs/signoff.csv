name,figure,value
avu,bench_conflict_frame_cycles,1100
avu,bench_frame_cycles,588
avu,cell_area_um2,630435
avu,core_area_um2,5.21757e+06
avu,die_area_um2,5.3592e+06
avu,excepted_endpoints,3696
avu,exceptions,20
avu,hold_slack_ns,0.01382
avu,max_delays_ns,78.68
avu,period_ns,8.68
avu,power_mw,106.989
avu,setup_slack_ns,0.347981
avu,synth_cells,25030
avu,timed_endpoints,20591
avu,wire_length_um,3.28338e+06
avu_cluster,bench_conflict_frame_cycles,1100
avu_cluster,bench_frame_cycles,588
avu_cluster,cell_area_um2,338427
avu_cluster,core_area_um2,685698
avu_cluster,die_area_um2,726947
avu_cluster,excepted_endpoints,0
avu_cluster,exceptions,4
avu_cluster,hold_slack_ns,0.089191
avu_cluster,period_ns,8.68
avu_cluster,power_mw,23.0861
avu_cluster,setup_slack_ns,0.709195
avu_cluster,synth_cells,16502
avu_cluster,timed_endpoints,8332
avu_cluster,wire_length_um,967587
