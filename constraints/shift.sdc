# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its access, setup and hold carry 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# scan_en is held high in shift mode, which also opens every clock gate through its test enable
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n bb_valid bb_cfg bb_data[*] scan_en scan_in[*]}]
set_load 10 [get_ports {st_valid st_data[*] scan_out[*]}]
set_load 5 [get_ports {am_main_code[*] am_peak_code[*] pm_main_code[*] pm_peak_code[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports keep their budgets while the chains shift
set_input_delay {*}$outside -max 370 [get_ports {bb_valid bb_cfg bb_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bb_valid bb_cfg bb_data[*]}]
set_output_delay {*}$outside -max 410 [get_ports {st_valid st_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {st_valid st_data[*]}]
set_output_delay {*}$outside -max 330 [get_ports {am_main_code[*] am_peak_code[*] pm_main_code[*] pm_peak_code[*]}]
set_output_delay {*}$outside -min 0 [get_ports {am_main_code[*] am_peak_code[*] pm_main_code[*] pm_peak_code[*]}]

# reset
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n is asynchronous to clk. Its assertion must reach the synchronizer, and through the
# synchronizer's set and reset arcs every register and output behind it (the valid masks, the
# idle count and st_valid), within one functional period. The timer leaves those arcs out unless
# sta_preset_clear_arcs_enabled is set, so sign-off times the bound up to the synchronizer's
# pins, and the reset assertion check times the rest. The release is retimed by the
# synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 678.16
# the synchronizer takes the release, so no hold relation exists at the port
set_false_path -hold -from [get_ports rst_n]
