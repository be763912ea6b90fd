name,figure,value
lrp_part,bench_cycles,32987
lrp_part,bench_event_cycles,1086
lrp_part,cell_area_um2,6041.69
lrp_part,core_area_um2,20301.6
lrp_part,die_area_um2,20927.1
lrp_part,excepted_endpoints,0
lrp_part,exceptions,2
lrp_part,hold_slack_ns,0.016926
lrp_part,period_ns,0.941
lrp_part,power_mw,52.8906
lrp_part,setup_slack_ns,0.008725
lrp_part,synth_cells,26267
lrp_part,timed_endpoints,33918
lrp_part,wire_length_um,182213
lrp_top,bench_cycles,32987
lrp_top,bench_event_cycles,1086
lrp_top,cell_area_um2,4568.91
lrp_top,core_area_um2,113096
lrp_top,die_area_um2,114750
lrp_top,excepted_endpoints,276
lrp_top,exceptions,14
lrp_top,hold_slack_ns,0.013732
lrp_top,max_delays_ns,0.941
lrp_top,period_ns,0.941
lrp_top,power_mw,253.341
lrp_top,setup_slack_ns,0.003349
lrp_top,synth_cells,18050
lrp_top,timed_endpoints,28324
lrp_top,wire_length_um,268082
