name,figure,value
lrp_part,bench_cycles,32859
lrp_part,bench_event_cycles,1086
lrp_part,cell_area_um2,5950.49
lrp_part,core_area_um2,20301.6
lrp_part,die_area_um2,20927.1
lrp_part,excepted_endpoints,0
lrp_part,exceptions,2
lrp_part,hold_slack_ns,0.007981
lrp_part,period_ns,0.941
lrp_part,power_mw,36.6748
lrp_part,setup_slack_ns,0.055077
lrp_part,synth_cells,26272
lrp_part,timed_endpoints,33934
lrp_part,wire_length_um,180214
lrp_part_1125,bench_cycles,32896
lrp_part_1125,bench_event_cycles,1086
lrp_part_1125,cell_area_um2,5950.49
lrp_part_1125,core_area_um2,20301.6
lrp_part_1125,die_area_um2,20927.1
lrp_part_1125,excepted_endpoints,0
lrp_part_1125,exceptions,2
lrp_part_1125,hold_slack_ns,0.007981
lrp_part_1125,period_ns,0.888
lrp_part_1125,power_mw,38.7926
lrp_part_1125,setup_slack_ns,0.002077
lrp_part_1125,synth_cells,26272
lrp_part_1125,timed_endpoints,33934
lrp_part_1125,wire_length_um,180214
lrp_top,bench_cycles,32859
lrp_top,bench_event_cycles,1086
lrp_top,cell_area_um2,4575.03
lrp_top,core_area_um2,113096
lrp_top,die_area_um2,114750
lrp_top,excepted_endpoints,284
lrp_top,exceptions,14
lrp_top,hold_slack_ns,0.010312
lrp_top,max_delays_ns,0.941
lrp_top,period_ns,0.941
lrp_top,power_mw,169.061
lrp_top,setup_slack_ns,0.028649
lrp_top,synth_cells,18205
lrp_top,timed_endpoints,28420
lrp_top,wire_length_um,271677
lrp_top_1125,bench_cycles,32896
lrp_top_1125,bench_event_cycles,1086
lrp_top_1125,cell_area_um2,4575.03
lrp_top_1125,core_area_um2,113096
lrp_top_1125,die_area_um2,114750
lrp_top_1125,excepted_endpoints,284
lrp_top_1125,exceptions,14
lrp_top_1125,hold_slack_ns,0.010312
lrp_top_1125,max_delays_ns,0.888
lrp_top_1125,period_ns,0.888
lrp_top_1125,power_mw,178.812
lrp_top_1125,setup_slack_ns,0.00965
lrp_top_1125,synth_cells,18205
lrp_top_1125,timed_endpoints,28420
lrp_top_1125,wire_length_um,271677
