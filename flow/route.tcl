source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] reserve.tcl]

read_db $::env(RESULTS)/3_cts.odb
set ::clock_tree_built 1
read_constraints
check_constraints

# global route
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route_checked
estimate_parasitics -global_routing
report_worst_paths SS 10
report_worst_hold FF 10

# repairs on the global routes. The hold buffers crowd the channels at the SRAM pins, where an
# incremental update left overflow that a full global route clears, so the route is made again.
fix_site_reserve
repair_design
repair_timing -setup
repair_hold $hold_margin
detailed_placement
global_route_checked
check_placement
global_connect
check_supply_pins

estimate_parasitics -global_routing
remove_fix_site_reserve
report_clock_tree {SS TT FF}
report_utilization groute
report_worst_paths SS 20
report_worst_hold FF 20
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the kit has no antenna rules, so this is expected to find nothing
set antenna_faults [check_antennas]
if {$antenna_faults > 0} {
  repair_antennas -jumper_only
}
write_db $::env(RESULTS)/4_groute.odb

detailed_route -output_drc $::env(RESULTS)/5_route_drc.rpt -verbose 1
check_antennas
write_db $::env(RESULTS)/5_route.odb
write_def $::env(RESULTS)/5_route.def
