name,figure,value
scu,bench_even_elements_per_cycle,4
scu,bench_flush_cycles,529
scu,bench_idle_end_ns,2696.6
scu,bench_idle_start_ns,814.6
scu,bench_latency_cycles,9
scu,bench_load_end_ns,4955
scu,bench_load_start_ns,3073
scu,bench_random_elements_per_cycle,3.387
scu,cell_area_um2,7126.24
scu,core_area_um2,66611.2
scu,die_area_um2,67860.6
scu,excepted_endpoints,688
scu,exceptions,18
scu,hold_slack_ns,0.009298
scu,max_delays_ns,0.941
scu,period_ns,0.941
scu,power_mw,227.73
scu,setup_slack_ns,0.015807
scu,synth_cells,33317
scu,timed_endpoints,40720
scu,wire_length_um,416191
scu_bank,bench_even_elements_per_cycle,4
scu_bank,bench_flush_cycles,529
scu_bank,bench_idle_end_ns,2696.6
scu_bank,bench_idle_start_ns,814.6
scu_bank,bench_latency_cycles,9
scu_bank,bench_load_end_ns,4955
scu_bank,bench_load_start_ns,3073
scu_bank,bench_random_elements_per_cycle,3.387
scu_bank,cell_area_um2,4150.12
scu_bank,core_area_um2,11507.1
scu_bank,die_area_um2,11975.1
scu_bank,excepted_endpoints,0
scu_bank,exceptions,2
scu_bank,hold_slack_ns,0.00787
scu_bank,period_ns,0.941
scu_bank,power_mw,53.903
scu_bank,setup_slack_ns,0.017809
scu_bank,synth_cells,25552
scu_bank,timed_endpoints,22844
scu_bank,wire_length_um,187020
