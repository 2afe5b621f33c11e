name,figure,value
csch_grant,bench_cycles,9571
csch_grant,bench_grant_rate_gps,1.7007
csch_grant,cell_area_um2,1813.65
csch_grant,core_area_um2,2663.55
csch_grant,die_area_um2,5906.53
csch_grant,excepted_endpoints,0
csch_grant,exceptions,2
csch_grant,hold_slack_ns,0.003719
csch_grant,period_ns,1.176
csch_grant,power_mw,18.3076
csch_grant,setup_slack_ns,0.022657
csch_grant,synth_cells,11255
csch_grant,timed_endpoints,7580
csch_grant,wire_length_um,118119
csch_grant_eco,bench_cycles,9571
csch_grant_eco,bench_grant_rate_gps,1.7007
csch_grant_eco,cell_area_um2,1851.41
csch_grant_eco,core_area_um2,2663.55
csch_grant_eco,die_area_um2,5906.53
csch_grant_eco,excepted_endpoints,0
csch_grant_eco,exceptions,2
csch_grant_eco,hold_slack_ns,0.003056
csch_grant_eco,period_ns,1.176
csch_grant_eco,power_mw,18.3963
csch_grant_eco,setup_slack_ns,0.013268
csch_grant_eco,synth_cells,11553
csch_grant_eco,timed_endpoints,7684
csch_grant_eco,wire_length_um,133927
csch_slice,bench_cycles,9571
csch_slice,bench_grant_rate_gps,1.7007
csch_slice,cell_area_um2,2724.74
csch_slice,core_area_um2,4616.82
csch_slice,die_area_um2,9654.19
csch_slice,excepted_endpoints,0
csch_slice,exceptions,2
csch_slice,hold_slack_ns,0.003423
csch_slice,period_ns,1.176
csch_slice,power_mw,28.8811
csch_slice,setup_slack_ns,0.04881
csch_slice,synth_cells,18479
csch_slice,timed_endpoints,11032
csch_slice,wire_length_um,188533
csch_slice_eco,bench_cycles,9571
csch_slice_eco,bench_grant_rate_gps,1.7007
csch_slice_eco,cell_area_um2,2734.26
csch_slice_eco,core_area_um2,4616.82
csch_slice_eco,die_area_um2,9654.19
csch_slice_eco,excepted_endpoints,0
csch_slice_eco,exceptions,2
csch_slice_eco,hold_slack_ns,0.004085
csch_slice_eco,period_ns,1.176
csch_slice_eco,power_mw,28.9114
csch_slice_eco,setup_slack_ns,0.021889
csch_slice_eco,synth_cells,18513
csch_slice_eco,timed_endpoints,11060
csch_slice_eco,wire_length_um,190200
csch_top,bench_cycles,9571
csch_top,bench_grant_rate_gps,1.7007
csch_top,cell_area_um2,3631.16
csch_top,core_area_um2,76586.4
csch_top,die_area_um2,77828.9
csch_top,excepted_endpoints,1208
csch_top,exceptions,16
csch_top,hold_slack_ns,0.008861
csch_top,max_delays_ns,1.176
csch_top,period_ns,1.176
csch_top,power_mw,142.017
csch_top,setup_slack_ns,0.123177
csch_top,synth_cells,15131
csch_top,timed_endpoints,26256
csch_top,wire_length_um,351193
csch_top_eco,bench_cycles,9571
csch_top_eco,bench_grant_rate_gps,1.7007
csch_top_eco,cell_area_um2,3631.16
csch_top_eco,core_area_um2,76586.4
csch_top_eco,die_area_um2,77828.9
csch_top_eco,excepted_endpoints,1208
csch_top_eco,exceptions,16
csch_top_eco,hold_slack_ns,0.008861
csch_top_eco,max_delays_ns,1.176
csch_top_eco,period_ns,1.176
csch_top_eco,power_mw,142.227
csch_top_eco,setup_slack_ns,0.123177
csch_top_eco,synth_cells,15131
csch_top_eco,timed_endpoints,26272
csch_top_eco,wire_length_um,351193
