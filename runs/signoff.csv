name,figure,value
dhulera_dpd,bench_latency_cycles,8
dhulera_dpd,bench_samples_per_cycle,1
dhulera_dpd,bench_update_latency_cycles,6
dhulera_dpd,bench_updates_per_cycle,1
dhulera_dpd,cell_area_um2,696534
dhulera_dpd,core_area_um2,2.88951e+06
dhulera_dpd,die_area_um2,2.96872e+06
dhulera_dpd,excepted_endpoints,570
dhulera_dpd,exceptions,10
dhulera_dpd,hold_slack_ns,0.063137
dhulera_dpd,max_delays_ns,7.2727
dhulera_dpd,period_ns,7.2727
dhulera_dpd,power_mw,108.656
dhulera_dpd,setup_slack_ns,0.538592
dhulera_dpd,synth_cells,37407
dhulera_dpd,timed_endpoints,22898
dhulera_dpd,wire_length_um,2.9469e+06
