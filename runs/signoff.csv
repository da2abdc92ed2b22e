name,figure,value
dbf,bench_block_cycles,6221
dbf,bench_solver_cycles,954
dbf,cell_area_um2,996013
dbf,core_area_um2,3.35227e+06
dbf,die_area_um2,3.45984e+06
dbf,die_aspect_ratio,1.6002
dbf,excepted_endpoints,11756
dbf,exceptions,7
dbf,hold_slack_ns,0.024307
dbf,max_delays_ns,27.142
dbf,period_ns,7.142
dbf,power_mw,57.2175
dbf,setup_slack_ns,0.157087
dbf,synth_cells,106416
dbf,timed_endpoints,44844
dbf,wire_length_um,4.12478e+06
dbf_eco,bench_block_cycles,6221
dbf_eco,bench_solver_cycles,954
dbf_eco,cell_area_um2,996033
dbf_eco,core_area_um2,3.35227e+06
dbf_eco,die_area_um2,3.45984e+06
dbf_eco,die_aspect_ratio,1.6002
dbf_eco,excepted_endpoints,11756
dbf_eco,exceptions,7
dbf_eco,hold_slack_ns,0.024195
dbf_eco,max_delays_ns,27.142
dbf_eco,period_ns,7.142
dbf_eco,power_mw,57.1622
dbf_eco,setup_slack_ns,0.13347
dbf_eco,synth_cells,106416
dbf_eco,timed_endpoints,44844
dbf_eco,wire_length_um,4.07554e+06
