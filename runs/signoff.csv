name,figure,value
wge_tile,bench_pass_cycles,3281
wge_tile,bench_slots,3198
wge_tile,cell_area_um2,3641.38
wge_tile,core_area_um2,6268.47
wge_tile,die_area_um2,6307.89
wge_tile,excepted_endpoints,0
wge_tile,exceptions,2
wge_tile,hold_slack_ns,0.011011
wge_tile,period_ns,1.111
wge_tile,power_mw,11.5882
wge_tile,setup_slack_ns,0.023763
wge_tile,synth_cells,25760
wge_tile,timed_endpoints,14208
wge_tile,wire_length_um,112347
wge_top,bench_pass_cycles,3281
wge_top,bench_slots,3198
wge_top,cell_area_um2,3718.63
wge_top,core_area_um2,139658
wge_top,die_area_um2,139923
wge_top,excepted_endpoints,296
wge_top,exceptions,18
wge_top,hold_slack_ns,0.015452
wge_top,max_delays_ns,2.111
wge_top,period_ns,1.111
wge_top,power_mw,178.289
wge_top,setup_slack_ns,0.030889
wge_top,synth_cells,18872
wge_top,timed_endpoints,26620
wge_top,wire_length_um,172932
wge_top_eco,bench_pass_cycles,3281
wge_top_eco,bench_slots,3198
wge_top_eco,cell_area_um2,3721.17
wge_top_eco,core_area_um2,139658
wge_top_eco,die_area_um2,139923
wge_top_eco,excepted_endpoints,296
wge_top_eco,exceptions,18
wge_top_eco,hold_slack_ns,0.015452
wge_top_eco,max_delays_ns,2.111
wge_top_eco,period_ns,1.111
wge_top_eco,power_mw,178.29
wge_top_eco,setup_slack_ns,0.030717
wge_top_eco,synth_cells,18713
wge_top_eco,timed_endpoints,26627
wge_top_eco,wire_length_um,173285
