set design okabena_dtx
set thread_count 8

# libraries
set platform_dir $::env(PLATFORM_DIR)
set lib_flavours {L SL}
set lef_flavours {L SL R}
set sram_master fakeram_256x64
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# floorplan
set core_utilization 0.54
set utilization_tolerance 0.01
set box_aspect 1.6
set notch_fraction 0.5
set notch_macro {109.0 68.0}
set core_margin 0.54

# macros
set table_channel 12.0
set macro_halo {1.08 1.08}
set east_column 37.0

# taps
set tap_distance 25

# pins
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set pin_corner_margin 2.0

# placement
set place_density 0.62
set region_density 0.55
set place_seed 1

# scan
set scan_chain_count 16
set scan_flop_pattern {^SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+$}
set sync_flop_pattern {^DFFASRHQNx1_ASAP7_75t_[A-Z]+$}
set scan_en_fanout 24
