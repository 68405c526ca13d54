name,figure,value
mpf,bench_latency_first_cycles,8
mpf,bench_latency_last_cycles,21
mpf,bench_lookups_per_trigger,7
mpf,bench_trigger_interval_cycles,1.801
mpf,cell_area_um2,10331.3
mpf,core_area_um2,54023.6
mpf,die_area_um2,56106.5
mpf,excepted_endpoints,332
mpf,exceptions,6
mpf,hold_slack_ns,-0.003092
mpf,max_delays_ns,1.176
mpf,period_ns,1.176
mpf,power_mw,109.399
mpf,setup_slack_ns,-0.210627
mpf,synth_cells,57892
mpf,timed_endpoints,35346
mpf,wire_length_um,1.10972e+06
