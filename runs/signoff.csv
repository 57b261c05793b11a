name,figure,value
dhulera_dpd,bench_latency_cycles,8
dhulera_dpd,bench_samples_per_cycle,1
dhulera_dpd,bench_update_latency_cycles,6
dhulera_dpd,bench_updates_per_cycle,1
dhulera_dpd,cell_area_um2,696835
dhulera_dpd,core_area_um2,2.88043e+06
dhulera_dpd,die_area_um2,2.99165e+06
dhulera_dpd,excepted_endpoints,574
dhulera_dpd,exceptions,10
dhulera_dpd,hold_slack_ns,0.129608
dhulera_dpd,max_delays_ns,7.2727
dhulera_dpd,period_ns,7.2727
dhulera_dpd,power_mw,106.832
dhulera_dpd,setup_slack_ns,0.571831
dhulera_dpd,synth_cells,37144
dhulera_dpd,timed_endpoints,22922
dhulera_dpd,wire_length_um,2.88746e+06
dhulera_dpd_eco,bench_latency_cycles,8
dhulera_dpd_eco,bench_samples_per_cycle,1
dhulera_dpd_eco,bench_update_latency_cycles,6
dhulera_dpd_eco,bench_updates_per_cycle,1
dhulera_dpd_eco,cell_area_um2,698018
dhulera_dpd_eco,core_area_um2,2.88043e+06
dhulera_dpd_eco,die_area_um2,2.99165e+06
dhulera_dpd_eco,excepted_endpoints,576
dhulera_dpd_eco,exceptions,10
dhulera_dpd_eco,hold_slack_ns,0.129688
dhulera_dpd_eco,max_delays_ns,7.2727
dhulera_dpd_eco,period_ns,7.2727
dhulera_dpd_eco,power_mw,106.96
dhulera_dpd_eco,setup_slack_ns,0.551794
dhulera_dpd_eco,synth_cells,38836
dhulera_dpd_eco,timed_endpoints,22928
dhulera_dpd_eco,wire_length_um,2.91749e+06
dhulera_dpd_fast,bench_latency_cycles,8
dhulera_dpd_fast,bench_samples_per_cycle,1
dhulera_dpd_fast,bench_update_latency_cycles,6
dhulera_dpd_fast,bench_updates_per_cycle,1
dhulera_dpd_fast,cell_area_um2,717436
dhulera_dpd_fast,core_area_um2,2.88043e+06
dhulera_dpd_fast,die_area_um2,2.99165e+06
dhulera_dpd_fast,excepted_endpoints,576
dhulera_dpd_fast,exceptions,10
dhulera_dpd_fast,hold_slack_ns,0.145899
dhulera_dpd_fast,max_delays_ns,6.25
dhulera_dpd_fast,period_ns,6.25
dhulera_dpd_fast,power_mw,126.956
dhulera_dpd_fast,setup_slack_ns,0.204796
dhulera_dpd_fast,synth_cells,39400
dhulera_dpd_fast,timed_endpoints,22928
dhulera_dpd_fast,wire_length_um,2.97335e+06
dhulera_dpd_fast_eco,bench_latency_cycles,8
dhulera_dpd_fast_eco,bench_samples_per_cycle,1
dhulera_dpd_fast_eco,bench_update_latency_cycles,6
dhulera_dpd_fast_eco,bench_updates_per_cycle,1
dhulera_dpd_fast_eco,cell_area_um2,717436
dhulera_dpd_fast_eco,core_area_um2,2.88043e+06
dhulera_dpd_fast_eco,die_area_um2,2.99165e+06
dhulera_dpd_fast_eco,excepted_endpoints,576
dhulera_dpd_fast_eco,exceptions,10
dhulera_dpd_fast_eco,hold_slack_ns,0.145898
dhulera_dpd_fast_eco,max_delays_ns,6.25
dhulera_dpd_fast_eco,period_ns,6.25
dhulera_dpd_fast_eco,power_mw,127.054
dhulera_dpd_fast_eco,setup_slack_ns,0.201011
dhulera_dpd_fast_eco,synth_cells,39398
dhulera_dpd_fast_eco,timed_endpoints,22928
dhulera_dpd_fast_eco,wire_length_um,3.00206e+06
