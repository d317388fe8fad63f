name,figure,value
shama3df,bench_event_cycles,48
shama3df,bench_latency_cycles,96
shama3df,cell_area_um2,2.32622e+06
shama3df,core_area_um2,5.82418e+06
shama3df,die_area_um2,5.8999e+06
shama3df,die_aspect,1.60005
shama3df,excepted_endpoints,2152
shama3df,exceptions,14
shama3df,hold_slack_ns,0.080888
shama3df,max_delays_ns,7.86
shama3df,period_ns,7.86
shama3df,power_mw,42.8912
shama3df,setup_slack_ns,0.064609
shama3df,synth_cells,121966
shama3df,timed_endpoints,74671
shama3df,wire_length_um,1.0377e+07
