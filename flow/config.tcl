set design okabena_dtx
set thread_count 8

# libraries
set platform_dir $::env(PLATFORM_DIR)
set lib_flavours {L SL R}
set lef_flavours {L SL R}
set sram_master fakeram_256x64
set tap_master TAPCELL_ASAP7_75t_R
# RVT serves the threshold recovery of the ECO alone, so no earlier step may pick it
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}
# the delay cells, which the pattern above bars, serve hold repair alone: one of them stands
# for several buffers and draws a fraction of their power
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# floorplan
set core_utilization 0.54
set utilization_tolerance 0.01
set box_aspect 1.6
set notch_fraction 0.5
set frozen_box {204.768 127.980}
set core_margin 0.54

# macros
set table_channel 12.0
set macro_halo {1.08 1.08}

# taps
set tap_distance 25

# pins
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set pin_corner_margin 2.0

# placement
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.62
set region_density 0.55
set region_density_limit 0.7
set place_seed 1

# spare groups
# Radii are reduced by the 99th percentile of the register displacement from placement to run
# 3.0-C's final layout, 2.37 um over 8,668 flops (run record Release 3.1 spare cells).
set spare_radius_reduction 2.4
# The feet of the table channels, where the tables' pin nets meet the south edge, were the
# most crowded gcells of every global route of release 3.0, and a group there overflowed M6.
# Output registers moved at most 0.87 um from the site search to the final layout of run 4.0-A,
# so they are kept at the check's distance plus 1 um.
set spare_sites_args {--grid 1.0 --row-step 4 --rounds 30 --seed 1 --channel-foot 8.0 --output-margin 1.0}

# clock tree
# The designed form (a fixed trunk to five region heads, trees built below them and trimmed to
# fixed arrivals) holds the tree stable, but its trees below the heads drew 0.6 mW more at full
# load than the builder's own tree from the clock pin (runs 4.0-F and 4.0-B) and put the block
# over its 27.5 mW goal, so the builder's form builds the tree.
set clock_tree_form builder
set clock_builder_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The port registers' mean arrival of release 3.2, 347.0 ps at SS and 197.2 ps at FF in the clock
# report, as the clock tree stage's estimate reads it: 24.5 and 14.5 ps higher on runs 4.0-A and
# 4.0-B. The chain at the clock pin takes up to three cells, the last of them any of these.
set clock_port_targets {SS 371.5 FF 211.7}
set clock_port_chain 3
set clock_port_cells {BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# The builder takes the largest buffer it may use on every net that -clk_nets names: given
# BUFx4f to BUFx16f, it built 1,298 of its 1,441 buffers as SLVT BUFx12f. Every other buffer is
# barred while it builds, and it builds with the two sizes that make most of release 3.1's tree.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# the root buffer also heads the branch behind every clock gate
set clock_root_buffer BUFx6f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 50
# Leaves gather up to 24 sinks within 40 um. Fewer, fuller leaves cut the tree's power by
# about 0.56 mW on run 2.0-base's layout, and at 60 um and 32 sinks global routing overflowed.
set clock_cluster_size 24
set clock_cluster_diameter 40
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# Each table group gate drives its branch through a driver beside it, and a BUFx4f stage below
# the driver holds the group's registers late enough behind it that every SRAM pair, hung from
# the driver, reaches the advance with stages to spare for the trim.
set clock_group_driver BUFx12f_ASAP7_75t_L
set clock_group_stages {main 1 peak 1}
# Delay stages (BUFx4f, about 16 ps at SS and 9 ps at FF each) in front of the trunk heads.
# The trees below the heads take 185 ps (west) to 265 ps (east) at SS on the placement of
# release 4.0, and the counts bring every region's registers to within 15 ps of each other.
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_head_stages {west 5 arm 4 phase 5 tables 2 east 0}
# Spare gates: the nets tried for each, at most three gates wired directly to a net, within
# 80 um. The guess that ranks the nets counts an ICGx1 with its pair of flops, the wire and a tap
# buffer at SS. Each tried hookup is timed at every corner against the skew targets over the
# design's registers, with the latest spare flop aimed at most 50 ps after their mean at SS and
# the same share of the target at TT and FF. A tap costs as much as 40 ps of that margin, fewer
# than 17 clock cells may serve spare gates alone, and gates with the fewest hookups that keep
# 10 ps inside the aims choose first. A gate with no such hookup within 80 um looks within 160 um.
set spare_trials 16
set spare_gates_per_branch 3
set spare_reach 80.0
set spare_reach_far 160.0
set spare_gate_delay 45.0
set spare_wire_delay 0.4
set spare_tap_buffer BUFx4f_ASAP7_75t_L
set spare_tap_delay 20.0
set spare_tap_penalty 40.0
set spare_tap_limit 16
set spare_tap_shares {0.0 0.5}
set spare_tap_gates 3
set spare_margin_floor 10.0
set spare_skew_targets {SS 80.0 TT 60.0 FF 50.0}
set spare_clock_aims {SS 50.0 TT 38.5 FF 32.0}
# The gates wired to a net directly may hold the net's own registers back by 8 ps at most. A net
# with port registers or the ingress flags below takes a tap, and no hookup may move one of
# them by more than 0.5 ps at any corner.
set spare_sink_delay_limit 8.0
set spare_guarded_registers {ingress.sample_ahead* ingress.cfg_ahead*}
set spare_guarded_move 0.5
# Trims: each region's registers at SS and FF, and each SRAM pair's advance at FF over its input
# registers. A chain holds up to 16 stages, the last two of any of these cells, which add -2.5
# to +8 ps at SS to a BUFx4f stage. The advance is the specification's, set from the read paths
# into amp_14 (section SRAM clock advance).
set clock_region_targets {west 366.0 arm 366.0 phase 366.0 tables 366.0 east 366.0}
set clock_sram_advance 39.0
set clock_trim_cells {BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_trim_max_stages 16
set clock_branch_registers 200
set clock_trim_trials 8
set clock_trim_tolerance 1.0
set clock_sram_buffers {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_sram_max_stages 4
# registers that take their clock one buffer after their leaf (useful skew)
set clock_late_registers {peak_phase_line.ahead_flags*}
set clock_late_buffer BUFx2_ASAP7_75t_L
set hold_margin 5

# routing stages
# M4 keeps every track, because the gcells at the SRAM pin edges overflowed on it. M7 carries
# about 12% of its tracks and keeps 90% of them, because two gcell edges in the third table
# channel went over the capacity left at 85% while their tracks were free (run 4.0-H).
set route_layer_adjustments {M2 0.15 M3 0.15 M4 0 M5 0.15 M6 0.15 M7 0.10}
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set cell_gds_flavours {L SL R}

# eco
# Sign-off's parasitics hold for the swapped cells, and the two timers agreed within 0.2 ps on
# run 2.0-base, so 10 ps of setup stays in hand for the hold buffers and their wires.
set recovery_margin_ps 10
# port paths keep 10 ps more, since their budgets count from this session's own reference
set recovery_port_margin_ps 20
set recovery_bands_ps {250 180 130 100 80 65 50 40 30 20 15}

# scan
set scan_chain_count 16
set scan_flop_pattern {^SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+$}
set sync_flop_pattern {^DFFASRHQNx1_ASAP7_75t_[A-Z]+$}
set scan_en_fanout 24
