name,figure,value
mpf,bench_latency_first_cycles,9
mpf,bench_latency_last_cycles,22
mpf,bench_lookups_per_trigger,7
mpf,bench_trigger_interval_cycles,1.801
mpf,cell_area_um2,10332.7
mpf,core_area_um2,54023.6
mpf,die_area_um2,56106.5
mpf,excepted_endpoints,332
mpf,exceptions,6
mpf,hold_slack_ns,0.010386
mpf,max_delays_ns,1.176
mpf,period_ns,1.176
mpf,power_mw,110.928
mpf,setup_slack_ns,0.006178
mpf,synth_cells,60981
mpf,timed_endpoints,36598
mpf,wire_length_um,1.04328e+06
mpf-eco,bench_latency_first_cycles,9
mpf-eco,bench_latency_last_cycles,22
mpf-eco,bench_lookups_per_trigger,7
mpf-eco,bench_trigger_interval_cycles,1.801
mpf-eco,cell_area_um2,10429.6
mpf-eco,core_area_um2,54023.6
mpf-eco,die_area_um2,56106.5
mpf-eco,excepted_endpoints,332
mpf-eco,exceptions,6
mpf-eco,hold_slack_ns,0.006392
mpf-eco,max_delays_ns,1.176
mpf-eco,period_ns,1.176
mpf-eco,power_mw,111.257
mpf-eco,setup_slack_ns,0.00442
mpf-eco,synth_cells,60981
mpf-eco,timed_endpoints,36598
mpf-eco,wire_length_um,1.04353e+06
