name,figure,value
srstrack,bench_idle_end_ns,14266
srstrack,bench_idle_start_ns,11998
srstrack,bench_ingress_cycles,2046
srstrack,bench_load_end_ns,11926
srstrack,bench_load_start_ns,9001
srstrack,bench_walk_cycles,2079
srstrack,cell_area_um2,11496.8
srstrack,core_area_um2,37524.7
srstrack,die_area_um2,39251.5
srstrack,excepted_endpoints,1602
srstrack,exceptions,12
srstrack,hold_slack_ns,0.010282
srstrack,max_delays_ns,11.418
srstrack,period_ns,0.709
srstrack,power_mw,110.981
srstrack,setup_slack_ns,0.020308
srstrack,synth_cells,61286
srstrack,timed_endpoints,54488
srstrack,wire_length_um,724479
