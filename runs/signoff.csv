name,figure,value
shama3df,bench_event_cycles,48
shama3df,bench_latency_cycles,96
shama3df,cell_area_um2,2.33014e+06
shama3df,core_area_um2,5.82418e+06
shama3df,die_area_um2,5.8999e+06
shama3df,die_aspect,1.60005
shama3df,excepted_endpoints,2074
shama3df,exceptions,14
shama3df,hold_slack_ns,0.087916
shama3df,max_delays_ns,7.86
shama3df,period_ns,7.86
shama3df,power_mw,69.975
shama3df,setup_slack_ns,0.053831
shama3df,synth_cells,124873
shama3df,timed_endpoints,74039
shama3df,wire_length_um,1.03936e+07
