name,figure,value
okabena_dtx,bench_latency_cycles,19
okabena_dtx,bench_peak_active_pct,15.4
okabena_dtx,bench_samples_per_cycle,4
okabena_dtx,bench_window_end_ns,1807.9
okabena_dtx,bench_window_start_ns,432.9
okabena_dtx,cell_area_um2,6275.67
okabena_dtx,core_area_um2,25848
okabena_dtx,die_area_um2,26206.2
okabena_dtx,excepted_endpoints,12
okabena_dtx,exceptions,6
okabena_dtx,hold_slack_ns,0.007059
okabena_dtx,max_delays_ns,0.67816
okabena_dtx,period_ns,0.67816
okabena_dtx,power_mw,78.6167
okabena_dtx,setup_slack_ns,0.010086
okabena_dtx,standard_cell_power_mw,26.6022
okabena_dtx,synth_cells,37957
okabena_dtx,timed_endpoints,37100
okabena_dtx,wire_length_um,265201
okabena_dtx_r32,bench_latency_cycles,19
okabena_dtx_r32,bench_peak_active_pct,15.4
okabena_dtx_r32,bench_samples_per_cycle,4
okabena_dtx_r32,bench_window_end_ns,1807.9
okabena_dtx_r32,bench_window_start_ns,432.9
okabena_dtx_r32,cell_area_um2,6278.45
okabena_dtx_r32,core_area_um2,25848
okabena_dtx_r32,die_area_um2,26206.2
okabena_dtx_r32,excepted_endpoints,12
okabena_dtx_r32,exceptions,6
okabena_dtx_r32,hold_slack_ns,0.005714
okabena_dtx_r32,max_delays_ns,0.67816
okabena_dtx_r32,period_ns,0.67816
okabena_dtx_r32,power_mw,78.4454
okabena_dtx_r32,setup_slack_ns,0.009973
okabena_dtx_r32,standard_cell_power_mw,26.4176
okabena_dtx_r32,synth_cells,37719
okabena_dtx_r32,timed_endpoints,37012
okabena_dtx_r32,wire_length_um,245367
