name,figure,value
csch_grant,bench_cycles,9605
csch_grant,bench_grant_rate_gps,1.7007
csch_grant,cell_area_um2,1834.98
csch_grant,core_area_um2,2663.55
csch_grant,die_area_um2,5906.53
csch_grant,excepted_endpoints,0
csch_grant,exceptions,2
csch_grant,hold_slack_ns,0.004909
csch_grant,period_ns,1.176
csch_grant,power_mw,18.3812
csch_grant,setup_slack_ns,0.022052
csch_grant,synth_cells,11255
csch_grant,timed_endpoints,7580
csch_grant,wire_length_um,118330
csch_grant_eco,bench_cycles,9605
csch_grant_eco,bench_grant_rate_gps,1.7007
csch_grant_eco,cell_area_um2,1874.48
csch_grant_eco,core_area_um2,2663.55
csch_grant_eco,die_area_um2,5906.53
csch_grant_eco,excepted_endpoints,0
csch_grant_eco,exceptions,2
csch_grant_eco,hold_slack_ns,0.009612
csch_grant_eco,period_ns,1.176
csch_grant_eco,power_mw,18.496
csch_grant_eco,setup_slack_ns,0.019857
csch_grant_eco,synth_cells,11575
csch_grant_eco,timed_endpoints,7684
csch_grant_eco,wire_length_um,133708
csch_slice,bench_cycles,9605
csch_slice,bench_grant_rate_gps,1.7007
csch_slice,cell_area_um2,2747.85
csch_slice,core_area_um2,4616.82
csch_slice,die_area_um2,9654.19
csch_slice,excepted_endpoints,0
csch_slice,exceptions,2
csch_slice,hold_slack_ns,0.00614
csch_slice,period_ns,1.176
csch_slice,power_mw,28.9781
csch_slice,setup_slack_ns,0.055974
csch_slice,synth_cells,18441
csch_slice,timed_endpoints,11004
csch_slice,wire_length_um,179410
csch_slice_eco,bench_cycles,9605
csch_slice_eco,bench_grant_rate_gps,1.7007
csch_slice_eco,cell_area_um2,2756.31
csch_slice_eco,core_area_um2,4616.82
csch_slice_eco,die_area_um2,9654.19
csch_slice_eco,excepted_endpoints,0
csch_slice_eco,exceptions,2
csch_slice_eco,hold_slack_ns,0.005584
csch_slice_eco,period_ns,1.176
csch_slice_eco,power_mw,29.0092
csch_slice_eco,setup_slack_ns,0.018094
csch_slice_eco,synth_cells,16995
csch_slice_eco,timed_endpoints,11032
csch_slice_eco,wire_length_um,180927
csch_top,bench_cycles,9605
csch_top,bench_grant_rate_gps,1.7007
csch_top,cell_area_um2,3663.17
csch_top,core_area_um2,76586.4
csch_top,die_area_um2,77828.9
csch_top,excepted_endpoints,1208
csch_top,exceptions,16
csch_top,hold_slack_ns,0.006243
csch_top,max_delays_ns,1.176
csch_top,period_ns,1.176
csch_top,power_mw,142.656
csch_top,setup_slack_ns,0.111952
csch_top,synth_cells,15131
csch_top,timed_endpoints,26256
csch_top,wire_length_um,355053
csch_top_eco,bench_cycles,9605
csch_top_eco,bench_grant_rate_gps,1.7007
csch_top_eco,cell_area_um2,3663.17
csch_top_eco,core_area_um2,76586.4
csch_top_eco,die_area_um2,77828.9
csch_top_eco,excepted_endpoints,1208
csch_top_eco,exceptions,16
csch_top_eco,hold_slack_ns,0.006243
csch_top_eco,max_delays_ns,1.176
csch_top_eco,period_ns,1.176
csch_top_eco,power_mw,142.896
csch_top_eco,setup_slack_ns,0.111952
csch_top_eco,synth_cells,15131
csch_top_eco,timed_endpoints,26272
csch_top_eco,wire_length_um,355053
