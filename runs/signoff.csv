name,figure,value
rtu,bench_cycles,11341
rtu,bench_full_bins_end_ns,9981.4
rtu,bench_full_bins_start_ns,2071.6
rtu,bench_tests_per_cycle,3.558
rtu,cell_area_um2,3172.81
rtu,core_area_um2,132629
rtu,die_area_um2,132854
rtu,excepted_endpoints,1292
rtu,exceptions,22
rtu,hold_slack_ns,0.005227
rtu,max_delays_ns,6.176
rtu,period_ns,1.176
rtu,power_mw,203.035
rtu,setup_slack_ns,0.032504
rtu,synth_cells,13348
rtu,timed_endpoints,48411
rtu,wire_length_um,834546
rtu_slice,bench_cycles,11341
rtu_slice,bench_full_bins_end_ns,9981.4
rtu_slice,bench_full_bins_start_ns,2071.6
rtu_slice,bench_tests_per_cycle,3.558
rtu_slice,cell_area_um2,6138.94
rtu_slice,core_area_um2,19235.1
rtu_slice,die_area_um2,19315.6
rtu_slice,excepted_endpoints,0
rtu_slice,exceptions,10
rtu_slice,hold_slack_ns,0.007513
rtu_slice,period_ns,1.176
rtu_slice,power_mw,45.1215
rtu_slice,setup_slack_ns,0.092992
rtu_slice,synth_cells,29249
rtu_slice,timed_endpoints,84463
rtu_slice,wire_length_um,346186
