source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] report.tcl]

read_db $::env(RESULTS)/1_floorplan.odb
read_constraints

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

# stitch by location, then place the new cells; the repair that comes with timing-driven
# placement would buffer the scan_en tree over again, so the tree is held for this pass
scan_stitch $scan_chain_count $::env(RESULTS)/scan_chains.txt
scan_enable_tree $scan_en_fanout
set scan_enable_tree [concat [get_nets scan_en] [get_nets scan_en_*] [get_cells scan_en_buffer_*]]
set_dont_touch $scan_enable_tree
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
unset_dont_touch $scan_enable_tree
global_connect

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
