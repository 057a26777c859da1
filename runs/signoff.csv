name,figure,value
srstrack,bench_holdoff_decision_cycles,0
srstrack,bench_idle_end_ns,14266
srstrack,bench_idle_start_ns,11998
srstrack,bench_ingress_cycles,2046
srstrack,bench_load_end_ns,11926
srstrack,bench_load_start_ns,9001
srstrack,bench_walk_cycles,2079
srstrack,bench_writeback_cycles,14
srstrack,cell_area_um2,11836
srstrack,core_area_um2,17097.4
srstrack,die_area_um2,39251.5
srstrack,excepted_endpoints,1610
srstrack,exceptions,10
srstrack,hold_slack_ns,0.011539
srstrack,max_delays_ns,11.418
srstrack,period_ns,0.709
srstrack,power_mw,75.5159
srstrack,setup_slack_ns,0.017929
srstrack,synth_cells,60000
srstrack,timed_endpoints,54926
srstrack,wire_length_um,728100
srstrack_eco,bench_holdoff_decision_cycles,0
srstrack_eco,bench_idle_end_ns,14266
srstrack_eco,bench_idle_start_ns,11998
srstrack_eco,bench_ingress_cycles,2046
srstrack_eco,bench_load_end_ns,11926
srstrack_eco,bench_load_start_ns,9001
srstrack_eco,bench_walk_cycles,2079
srstrack_eco,bench_writeback_cycles,14
srstrack_eco,cell_area_um2,11836
srstrack_eco,cell_leakage_mw,0.124015
srstrack_eco,core_area_um2,17097.4
srstrack_eco,die_area_um2,39251.5
srstrack_eco,excepted_endpoints,1610
srstrack_eco,exceptions,10
srstrack_eco,hold_slack_ns,0.011539
srstrack_eco,max_delays_ns,11.418
srstrack_eco,period_ns,0.709
srstrack_eco,power_mw,74.6752
srstrack_eco,setup_slack_ns,0.00913
srstrack_eco,synth_cells,60000
srstrack_eco,timed_endpoints,54926
srstrack_eco,wire_length_um,728100
srstrack_metal,bench_holdoff_decision_cycles,0
srstrack_metal,bench_idle_end_ns,14266
srstrack_metal,bench_idle_start_ns,11998
srstrack_metal,bench_ingress_cycles,2046
srstrack_metal,bench_load_end_ns,11926
srstrack_metal,bench_load_start_ns,9001
srstrack_metal,bench_walk_cycles,2079
srstrack_metal,bench_writeback_cycles,14
srstrack_metal,cell_area_um2,11750.3
srstrack_metal,core_area_um2,17097.4
srstrack_metal,die_area_um2,39251.5
srstrack_metal,excepted_endpoints,1606
srstrack_metal,exceptions,10
srstrack_metal,hold_slack_ns,0.007648
srstrack_metal,max_delays_ns,11.418
srstrack_metal,period_ns,0.709
srstrack_metal,setup_slack_ns,0.015397
srstrack_metal,synth_cells,58721
srstrack_metal,wire_length_um,718010
srstrack_sram_gate,bench_holdoff_decision_cycles,0
srstrack_sram_gate,bench_idle_end_ns,14266
srstrack_sram_gate,bench_idle_start_ns,11998
srstrack_sram_gate,bench_ingress_cycles,2046
srstrack_sram_gate,bench_load_end_ns,11926
srstrack_sram_gate,bench_load_start_ns,9001
srstrack_sram_gate,bench_walk_cycles,2079
srstrack_sram_gate,bench_writeback_cycles,14
srstrack_sram_gate,cell_area_um2,11578.8
srstrack_sram_gate,cell_leakage_mw,0.117639
srstrack_sram_gate,core_area_um2,17097.4
srstrack_sram_gate,die_area_um2,39251.5
srstrack_sram_gate,excepted_endpoints,1602
srstrack_sram_gate,exceptions,12
srstrack_sram_gate,hold_slack_ns,0.010817
srstrack_sram_gate,max_delays_ns,11.418
srstrack_sram_gate,period_ns,0.709
srstrack_sram_gate,power_mw,74.4692
srstrack_sram_gate,setup_slack_ns,0.012083
srstrack_sram_gate,synth_cells,62393
srstrack_sram_gate,timed_endpoints,54512
srstrack_sram_gate,wire_length_um,722119
