name,figure,value
askim,bench_cycles,122264
askim,bench_event_rate_meps,16.627
askim,bench_load_end_ns,815044
askim,bench_load_start_ns,758482
askim,bench_lost_events,0
askim,cell_area_um2,1.19777e+06
askim,core_area_um2,4.40458e+06
askim,die_area_um2,7.8961e+06
askim,excepted_endpoints,7636
askim,exceptions,27
askim,hold_slack_ns,0.118017
askim,max_delays_ns,7.5
askim,multicycles,1
askim,period_ns,7.518
askim,power_mw,13.9736
askim,setup_slack_ns,0.554288
askim,synth_cells,42629
askim,timed_endpoints,71732
askim,wire_length_um,4.38518e+06
askim-150,bench_cycles,137276
askim-150,bench_event_rate_meps,18.752
askim-150,bench_load_end_ns,813544
askim-150,bench_load_start_ns,758482
askim-150,bench_lost_events,0
askim-150,cell_area_um2,1.22783e+06
askim-150,core_area_um2,4.40458e+06
askim-150,die_area_um2,7.8961e+06
askim-150,excepted_endpoints,7636
askim-150,exceptions,27
askim-150,hold_slack_ns,0.144084
askim-150,max_delays_ns,6.6
askim-150,multicycles,1
askim-150,period_ns,6.666
askim-150,power_mw,15.0901
askim-150,setup_slack_ns,0.210519
askim-150,synth_cells,42549
askim-150,timed_endpoints,71732
askim-150,wire_length_um,4.50084e+06
askim-b,bench_cycles,122264
askim-b,bench_event_rate_meps,16.627
askim-b,bench_load_end_ns,815044
askim-b,bench_load_start_ns,758482
askim-b,bench_lost_events,0
askim-b,cell_area_um2,1.22035e+06
askim-b,core_area_um2,4.40458e+06
askim-b,die_area_um2,7.8961e+06
askim-b,excepted_endpoints,7724
askim-b,exceptions,27
askim-b,hold_slack_ns,0.108561
askim-b,max_delays_ns,7.5
askim-b,multicycles,1
askim-b,period_ns,7.518
askim-b,power_mw,13.9913
askim-b,setup_slack_ns,0.587221
askim-b,synth_cells,43488
askim-b,timed_endpoints,72732
askim-b,wire_length_um,4.62187e+06
