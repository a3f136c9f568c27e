source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

read_db $::env(RESULTS)/5_route.odb
set ::clock_tree_built 1
read_constraints

filler_placement $fill_cells
global_connect
check_supply_pins
check_placement

# sign-off reads these, so they are written before extraction, which drops the router's patches
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v
write_layout $::env(RESULTS)/6_final.gds

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS)/6_final.spef
read_spef $::env(RESULTS)/6_final.spef
report_clock_tree {SS TT FF}
report_utilization final
report_worst_paths SS 20
report_worst_hold FF 20
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
