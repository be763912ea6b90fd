name,figure,value
lrp_part,bench_cycles,32987
lrp_part,bench_event_cycles,1086
lrp_part,cell_area_um2,5974.21
lrp_part,core_area_um2,20301.6
lrp_part,die_area_um2,20927.1
lrp_part,excepted_endpoints,0
lrp_part,exceptions,2
lrp_part,hold_slack_ns,0.017026
lrp_part,period_ns,0.941
lrp_part,power_mw,36.8365
lrp_part,setup_slack_ns,0.018634
lrp_part,synth_cells,26165
lrp_part,timed_endpoints,33934
lrp_part,wire_length_um,183697
lrp_top,bench_cycles,32987
lrp_top,bench_event_cycles,1086
lrp_top,cell_area_um2,4660.39
lrp_top,core_area_um2,113096
lrp_top,die_area_um2,114750
lrp_top,excepted_endpoints,276
lrp_top,exceptions,14
lrp_top,hold_slack_ns,0.013873
lrp_top,max_delays_ns,0.941
lrp_top,period_ns,0.941
lrp_top,power_mw,169.612
lrp_top,setup_slack_ns,0.009954
lrp_top,synth_cells,18026
lrp_top,timed_endpoints,28340
lrp_top,wire_length_um,271821
