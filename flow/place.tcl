source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_db $::env(RESULTS)/1_floorplan.odb
check_macros
read_constraints
check_constraints

# a port that meets logic, or the asynchronous set and reset of the synchronizer, gets a
# buffer of its own, which repair must keep
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {!([regexp {^(BUF|INV|TIE)} $master] || [regexp {^(DFF|SDF|ICG)} $master] && $pin ni {SETN RESETN})} {
      set logic 1
    }
  }
  if {$logic} {
    set name [$bterm getName]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_port_buffer -net_name ${name}_port]
    set_dont_touch $buffer
    puts "place: [get_full_name $buffer] buffers $name"
  }
}

scan_swap

source [file join [file dirname [info script]] regions.tcl]

global_placement -timing_driven -density $place_density -random_seed $place_seed
report_region_utilization
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# stitch by location, then place the new cells. The scan_en tree stays held to the end of
# the flow, because repair sees its nets as constant and takes its buffers out, which leaves
# slow edges at the scan enables that sign-off counts.
scan_stitch $scan_chain_count $::env(RESULTS)/scan_chains.txt
scan_enable_tree $scan_en_fanout
set_dont_touch [concat [get_nets scan_en] [get_nets scan_en_*] [get_cells scan_en_buffer_*]]
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# The spare groups are sited on this last placement, because the incremental one moved the
# registers by 7 um at the median from the first. They are fixed, their flops join the chain
# of the nearest flop, and their gates become sinks of the tree.
spare_groups $::env(RESULTS)/spares $spare_radius_reduction
spare_stitch $::env(RESULTS)/scan_chains.txt
global_connect
check_supply_pins
check_constraints

# repair can leave a new cell over the notch, where no row lies: it goes to the nearer arm
set block [ord::get_db_block]
set points [[$block getDieAreaPolygon] getPoints]
set notch_x [lindex [lsort -integer -unique [lmap point $points {lindex $point 0}]] 1]
set notch_y [lindex [lsort -integer -unique [lmap point $points {lindex $point 1}]] 1]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    if {[$box xMax] - $notch_x < [$box yMax] - $notch_y} {
      $inst setLocation [expr {$notch_x - [$box getDX]}] [$box yMin]
    } else {
      $inst setLocation [$box xMin] [expr {$notch_y - [$box getDY]}]
    }
    puts "place: [$inst getName] moved out of the notch"
  }
}

# reports
estimate_parasitics -placement
report_utilization placed
report_worst_paths SS 20
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS)/2_place.odb
write_def $::env(RESULTS)/2_place.def
write_verilog $::env(RESULTS)/2_place.v

# the groups' sites are judged on a trial global route, after the database is written
spare_route_trial $::env(RESULTS)/spares
