name,figure,value
acb,bench_copy_bytes_per_cycle,64
acb,bench_load_latency_cycles,6
acb,bench_ls_bytes_per_cycle,64
acb,bench_mixed_window_end_ns,4689
acb,bench_mixed_window_start_ns,3570
acb,bench_wake_latency_cycles,11
acb,cell_area_um2,4918.68
acb,core_area_um2,111913
acb,die_area_um2,111913
acb,synth_cells,19348
acb,wire_length_um,756709
bank_group,bench_copy_bytes_per_cycle,64
bank_group,bench_load_latency_cycles,6
bank_group,bench_ls_bytes_per_cycle,64
bank_group,bench_mixed_window_end_ns,4689
bank_group,bench_mixed_window_start_ns,3570
bank_group,bench_wake_latency_cycles,11
bank_group,cell_area_um2,5133.3
bank_group,core_area_um2,20058.2
bank_group,die_area_um2,20541.7
bank_group,excepted_endpoints,9280
bank_group,exceptions,4
bank_group,hold_slack_ns,0.017343
bank_group,max_delays_ns,0.888
bank_group,period_ns,0.888
bank_group,power_mw,59.1806
bank_group,setup_slack_ns,-0.042096
bank_group,synth_cells,28551
bank_group,timed_endpoints,25494
bank_group,wire_length_um,518013
copy_engine,bench_copy_bytes_per_cycle,64
copy_engine,bench_load_latency_cycles,6
copy_engine,bench_ls_bytes_per_cycle,64
copy_engine,bench_mixed_window_end_ns,4689
copy_engine,bench_mixed_window_start_ns,3570
copy_engine,bench_wake_latency_cycles,11
copy_engine,cell_area_um2,5188.34
copy_engine,core_area_um2,13763.6
copy_engine,die_area_um2,14393
copy_engine,excepted_endpoints,0
copy_engine,exceptions,2
copy_engine,hold_slack_ns,0.013733
copy_engine,period_ns,0.888
copy_engine,power_mw,30.3083
copy_engine,setup_slack_ns,0.018684
copy_engine,synth_cells,23956
copy_engine,timed_endpoints,37480
copy_engine,wire_length_um,567314
