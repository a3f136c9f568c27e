add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and sparse M6 straps, main mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The table channels hold about 10 um of row between the macros' halos, and at 10.8 um one M5
# pair served each channel, up to 6 um of rail from the cells at its ends. The peaking group's
# clock cells there took the drop to 2.27% on VSS (run 4.1-I); at 5.4 um it read 1.39%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 3.5
# The first M9 pair sits at the west edge, beside the input registers. M9 carries most of the
# drop from the feed rows, so its pairs are twice as dense as the M8 ones (5.4 um), which also
# doubles the M6 to M9 stacks.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between V6 cuts, more than the default vias leave, and wider spacing on V8.
# Two columns keep the M7 landing of the stack at 0.628 um, under the deck's 0.64 um width limit.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo [lindex $macro_halo 0]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
