source [file join [file dirname [info script]] power.tcl]

report_power -instances [get_cells *] -digits 9 -format json > $::env(POWER_INSTANCES_JSON)
puts "instance power of [llength [get_cells *]] cells in $::env(POWER_INSTANCES_JSON)"
