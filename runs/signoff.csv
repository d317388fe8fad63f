name,figure,value
shama3df,bench_event_cycles,48
shama3df,bench_latency_cycles,96
shama3df,cell_area_um2,2.35345e+06
shama3df,core_area_um2,5.82418e+06
shama3df,die_area_um2,5.8999e+06
shama3df,die_aspect,1.60005
shama3df,excepted_endpoints,2182
shama3df,exceptions,14
shama3df,hold_slack_ns,0.081592
shama3df,max_delays_ns,7.86
shama3df,period_ns,7.86
shama3df,power_mw,45.3577
shama3df,setup_slack_ns,0.154052
shama3df,synth_cells,122453
shama3df,timed_endpoints,74721
shama3df,wire_length_um,1.09812e+07
shama3df_metal,bench_event_cycles,48
shama3df_metal,bench_latency_cycles,96
shama3df_metal,cell_area_um2,2.31233e+06
shama3df_metal,core_area_um2,5.82418e+06
shama3df_metal,die_area_um2,5.8999e+06
shama3df_metal,die_aspect,1.60005
shama3df_metal,excepted_endpoints,2202
shama3df_metal,exceptions,14
shama3df_metal,hold_slack_ns,0.077248
shama3df_metal,max_delays_ns,7.86
shama3df_metal,period_ns,7.86
shama3df_metal,power_mw,42.2922
shama3df_metal,setup_slack_ns,0.019269
shama3df_metal,synth_cells,122264
shama3df_metal,timed_endpoints,74925
shama3df_metal,wire_length_um,1.05479e+07
