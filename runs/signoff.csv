name,figure,value
okabena_dtx,bench_latency_cycles,19
okabena_dtx,bench_peak_active_pct,15.4
okabena_dtx,bench_samples_per_cycle,4
okabena_dtx,bench_window_end_ns,2170.5
okabena_dtx,bench_window_start_ns,519.7
okabena_dtx,cell_area_um2,6054.9
okabena_dtx,core_area_um2,25848
okabena_dtx,die_area_um2,26206.2
okabena_dtx,excepted_endpoints,12
okabena_dtx,exceptions,6
okabena_dtx,hold_slack_ns,0.006872
okabena_dtx,max_delays_ns,0.8138
okabena_dtx,period_ns,0.8138
okabena_dtx,power_mw,64.6225
okabena_dtx,setup_slack_ns,0.010026
okabena_dtx,standard_cell_power_mw,21.1164
okabena_dtx,synth_cells,36110
okabena_dtx,timed_endpoints,36882
okabena_dtx,wire_length_um,240107
