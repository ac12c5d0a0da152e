name,figure,value
acb,bench_copy_bytes_per_cycle,64
acb,bench_load_latency_cycles,6
acb,bench_ls_bytes_per_cycle,64
acb,bench_mixed_window_end_ns,4759
acb,bench_mixed_window_start_ns,3570
acb,bench_wake_latency_cycles,11
acb,cell_area_um2,3475
acb,core_area_um2,115440
acb,die_area_um2,115440
acb,excepted_endpoints,924
acb,exceptions,8
acb,hold_slack_ns,0.005861
acb,max_delays_ns,0.888
acb,period_ns,0.888
acb,power_mw,179.3
acb,setup_slack_ns,0.03098
acb,synth_cells,12893
acb,timed_endpoints,32072
acb,wire_length_um,472270
acb_eco,bench_copy_bytes_per_cycle,64
acb_eco,bench_load_latency_cycles,6
acb_eco,bench_ls_bytes_per_cycle,64
acb_eco,bench_mixed_window_end_ns,4759
acb_eco,bench_mixed_window_start_ns,3570
acb_eco,bench_wake_latency_cycles,11
acb_eco,cell_area_um2,3475
acb_eco,core_area_um2,115440
acb_eco,die_area_um2,115440
acb_eco,excepted_endpoints,924
acb_eco,exceptions,8
acb_eco,hold_slack_ns,0.005857
acb_eco,max_delays_ns,0.888
acb_eco,period_ns,0.888
acb_eco,power_mw,179.3
acb_eco,setup_slack_ns,0.03098
acb_eco,synth_cells,12893
acb_eco,timed_endpoints,32072
acb_eco,wire_length_um,472270
bank_group,bench_copy_bytes_per_cycle,64
bank_group,bench_load_latency_cycles,6
bank_group,bench_ls_bytes_per_cycle,64
bank_group,bench_mixed_window_end_ns,4759
bank_group,bench_mixed_window_start_ns,3570
bank_group,bench_wake_latency_cycles,11
bank_group,cell_area_um2,5007.69
bank_group,core_area_um2,20058.2
bank_group,die_area_um2,20541.7
bank_group,excepted_endpoints,9216
bank_group,exceptions,4
bank_group,hold_slack_ns,0.016803
bank_group,max_delays_ns,0.888
bank_group,period_ns,0.888
bank_group,power_mw,35.6614
bank_group,setup_slack_ns,0.004177
bank_group,synth_cells,28074
bank_group,timed_endpoints,25430
bank_group,wire_length_um,513768
bank_group_eco,bench_copy_bytes_per_cycle,64
bank_group_eco,bench_load_latency_cycles,6
bank_group_eco,bench_ls_bytes_per_cycle,64
bank_group_eco,bench_mixed_window_end_ns,4759
bank_group_eco,bench_mixed_window_start_ns,3570
bank_group_eco,bench_wake_latency_cycles,11
bank_group_eco,cell_area_um2,5015.46
bank_group_eco,core_area_um2,20058.2
bank_group_eco,die_area_um2,20541.7
bank_group_eco,eco_touched_pct,0.346433
bank_group_eco,excepted_endpoints,9216
bank_group_eco,exceptions,4
bank_group_eco,hold_slack_ns,0.017449
bank_group_eco,max_delays_ns,0.888
bank_group_eco,period_ns,0.888
bank_group_eco,power_mw,35.6685
bank_group_eco,setup_slack_ns,0.004451
bank_group_eco,synth_cells,28055
bank_group_eco,timed_endpoints,25430
bank_group_eco,wire_length_um,515529
copy_engine,bench_copy_bytes_per_cycle,64
copy_engine,bench_load_latency_cycles,6
copy_engine,bench_ls_bytes_per_cycle,64
copy_engine,bench_mixed_window_end_ns,4759
copy_engine,bench_mixed_window_start_ns,3570
copy_engine,bench_wake_latency_cycles,11
copy_engine,cell_area_um2,6806.18
copy_engine,core_area_um2,17074.4
copy_engine,die_area_um2,17740.2
copy_engine,excepted_endpoints,0
copy_engine,exceptions,2
copy_engine,hold_slack_ns,0.012013
copy_engine,period_ns,0.888
copy_engine,power_mw,25.5484
copy_engine,setup_slack_ns,0.0218
copy_engine,synth_cells,32645
copy_engine,timed_endpoints,44298
copy_engine,wire_length_um,739049
