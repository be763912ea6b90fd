name,figure,value
lrp_part,bench_cycles,32987
lrp_part,bench_event_cycles,1086
lrp_part,cell_area_um2,5984.49
lrp_part,core_area_um2,20301.6
lrp_part,die_area_um2,20927.1
lrp_part,excepted_endpoints,0
lrp_part,exceptions,2
lrp_part,hold_slack_ns,0.016698
lrp_part,period_ns,0.941
lrp_part,power_mw,36.8858
lrp_part,setup_slack_ns,0.021426
lrp_part,synth_cells,26165
lrp_part,timed_endpoints,33934
lrp_part,wire_length_um,183914
lrp_top,bench_cycles,32987
lrp_top,bench_event_cycles,1086
lrp_top,cell_area_um2,4602.86
lrp_top,core_area_um2,113096
lrp_top,die_area_um2,114750
lrp_top,excepted_endpoints,276
lrp_top,exceptions,14
lrp_top,hold_slack_ns,0.015738
lrp_top,max_delays_ns,0.941
lrp_top,period_ns,0.941
lrp_top,power_mw,169.872
lrp_top,setup_slack_ns,0.006655
lrp_top,synth_cells,18010
lrp_top,timed_endpoints,28340
lrp_top,wire_length_um,273556
