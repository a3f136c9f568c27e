source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] vt_recovery.tcl]
source [file join [file dirname [info script]] reserve.tcl]

read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_constraints

# timing as sign-off extracted it. Its parasitics must be those of this very layout, because
# another run of the flow can replace the final files in the meantime.
set handle [open [file join $::env(ECO_SPEF_DIR) .. report.json]]
set record [read $handle]
close $handle
set signed_def ""
regexp {"[^"]*6_final\.def": *"([0-9a-f]{64})"} $record -> signed_def
set final_def [lindex [exec sha256sum $::env(RESULTS)/6_final.def] 0]
if {$signed_def != $final_def} {
  error "eco: the parasitics in $::env(ECO_SPEF_DIR) come from another layout than $::env(RESULTS)/6_final.def"
}
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
report_worst_paths SS 10
report_worst_hold FF 10
report_check_types -max_slew -max_capacitance -violators

# The assertion of rst_n reaches the valid masks, the idle count and st_valid only through the
# preset and clear arcs of the reset synchronizer, which this session leaves out. Its bound
# leaves about 257 ps at SS after the mean clock arrival, which these cells at LVT missed
# narrowly, so every cell between rst_n and those endpoints takes SLVT and stays out of the
# recovery. SLVT has the pin shapes of LVT, so the wires stay.
set reset_port [get_ports rst_n]
set synchronizer [get_cells -of_objects [get_fanout -from $reset_port -endpoints_only -trace_arcs all]]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set assertion_cells [dict create]
foreach cell [get_fanout -from [concat $reset_port [get_pins -of_objects $synchronizer -filter "direction == output"]] \
                -only_cells -trace_arcs all] {
  set name [get_full_name $cell]
  if {$name == "" || [dict exists $registers $name] || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    continue
  }
  dict set assertion_cells $name $cell
}
if {[dict size $assertion_cells] == 0} {
  error "eco: no cell lies between rst_n and the synchronizer's endpoints"
}
set swapped 0
dict for {name cell} $assertion_cells {
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    continue
  }
  set fast [flavour_cell $cell SL]
  if {$fast == ""} {
    error "eco: $name has no SLVT cell"
  }
  replace_cell $cell $fast
  incr swapped
}
puts "eco: [dict size $assertion_cells] cells of the reset assertion, $swapped moved to SLVT"

# Cells outside the peaking branch with spare setup slack move to RVT. RVT has the pin shapes
# of LVT and differs only in its implant, so the wires stay and the parasitics hold.
set handle [open $::env(RECOVERY_CELLS)]
set recovery_names [list]
foreach name [split [string trim [read $handle]] "\n"] {
  if {![dict exists $assertion_cells $name]} {
    lappend recovery_names $name
  }
}
close $handle
fix_site_reserve
recover_threshold $recovery_names $recovery_margin_ps $recovery_bands_ps $recovery_port_margin_ps
remove_fix_site_reserve
report_worst_paths SS 10
report_worst_hold FF 10

set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Only hold misses are mended. The margin of the earlier stages padded 929 ends that met hold
# by under 5 ps in a first try, and a margin of 0 still padded 402 that met it narrowly, so the
# hold margin stays just under zero. Setup keeps 5 ps in hand, because rerouting the touched
# nets took 2 ps back from a repair aimed at zero.
global_route -start_incremental
fix_site_reserve
repair_design
repair_timing -setup -setup_margin 5
repair_hold -0.1
remove_fix_site_reserve

# cells that kept their master and place stay there; only new, resized and moved cells are legalized
set locked [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] == "PLACED" && [dict exists $before $name]
      && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of the nets whose pins changed or moved are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] != [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route_checked -end_incremental
detailed_route -output_drc $::env(RESULTS)/7_eco_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_supply_pins
check_placement

write_db $::env(RESULTS)/7_eco.odb
write_def $::env(RESULTS)/7_eco.def
write_verilog $::env(RESULTS)/7_eco.v
write_layout $::env(RESULTS)/7_eco.gds

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS)/7_eco.spef
read_spef $::env(RESULTS)/7_eco.spef
report_clock_tree {SS TT FF}
report_utilization eco
report_worst_paths SS 20
report_worst_hold FF 20
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
