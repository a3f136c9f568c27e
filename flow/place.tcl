source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] reserve.tcl]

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

# registers of a pair's tables that belong at its pins, and the logic in front of them back
# to the previous registers; the address side is fed from the split and stays above the row
proc table_logic {tables} {
  set block [ord::get_db_block]
  set members [dict create]
  set queue [list]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(lane_path\\?\[\d+\\?\]\.(main|peak)_table)\.} $name -> table] && $table in $tables
        && [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
        && ![regexp {_table\.(ram_addr|ram_ce|ram_we|active_\d+|read_\d+|fraction_12|amp_active|reset_local|address_gate)\M} $name]} {
      dict set members $inst 1
      lappend queue $inst
    }
  }
  set head 0
  while {$head < [llength $queue]} {
    set inst [lindex $queue $head]
    incr head
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      foreach source [[$iterm getNet] getITerms] {
        set driver [$source getInst]
        set master [$driver getMaster]
        if {![$source isOutputSignal] || [dict exists $members $driver] || [$master isBlock]
            || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]} {
          continue
        }
        dict set members $driver 1
        lappend queue $driver
      }
    }
  }
  return [dict keys $members]
}

# Each pair's pin-side logic stays in its channel through both placements, and its read
# capture registers, with the configuration unit's read register in channel 0, in the band
# from a quarter to half of the channel's height. Left free, the capture registers and the
# readback multiplexer behind them sat at the foot of the row, and channel 3's logic slid
# into channels 2 and 1, so that both crossed the tables on M6 there (run record Table
# channel mouths).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams [lsort -integer -index 1 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [list $inst [[$inst getBBox] xMin]] : [continue]}
}]]
set pairs [list]
set owners [dict create]
for {set index 0} {$index < [llength $srams]} {incr index 2} {
  set west [lindex $srams $index 0]
  set east [lindex $srams [expr {$index + 1}] 0]
  set members [table_logic [lmap inst [list $west $east] {regsub {\.ram\.ram$} [$inst getName] {}}]]
  foreach inst $members {
    dict incr owners $inst
  }
  set x1 [expr {double([[$west getBBox] xMax]) / $dbu + [lindex $macro_halo 0]}]
  set x2 [expr {double([[$east getBBox] xMin]) / $dbu - [lindex $macro_halo 0]}]
  set y2 [expr {double([[$west getBBox] yMax]) / $dbu}]
  lappend pairs [list channel_[expr {$index / 2}] $x1 $x2 $y2 $members]
}
set status [lmap inst [$block getInsts] {expr {[regexp {^config_unit\.read_data\\?\[} [$inst getName]] ? $inst : [continue]}}]
foreach pair $pairs {
  lassign $pair name x1 x2 y2 members
  set capture [list]
  set rest [list]
  foreach inst $members {
    if {[dict get $owners $inst] > 1} {
      continue
    }
    if {[regexp {_table\.read_data\\?\[} [$inst getName]]} {
      lappend capture $inst
    } else {
      lappend rest $inst
    }
  }
  if {$name == "channel_0"} {
    lappend capture {*}$status
  }
  set height [expr {$y2 - $core_margin}]
  make_region $name [list [list $x1 $core_margin $x2 $y2]] $rest
  make_region ${name}_capture [list [list $x1 [expr {$core_margin + $height / 4}] $x2 [expr {$core_margin + $height / 2}]]] $capture
  puts "place: $name holds [llength $rest] cells and [llength $capture] capture registers"
}

proc drop_regions {{keep ""}} {
  foreach region [[ord::get_db_block] getRegions] {
    if {[string match $keep [$region getName]]} {
      continue
    }
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# the scan swap has replaced the flops, so the reserve goes on their new clock pins
fix_site_reserve
global_placement -timing_driven -density $place_density -random_seed $place_seed
report_region_utilization
drop_regions channel_*

# stitch by location, then place the new cells. The scan_en tree stays held to the end of
# the flow, because repair sees its nets as constant and takes its buffers out, which leaves
# slow edges at the scan enables that sign-off counts.
scan_stitch $scan_chain_count $::env(RESULTS)/scan_chains.txt
scan_enable_tree $scan_en_fanout
set_dont_touch [concat [get_nets scan_en] [get_nets scan_en_*] [get_cells scan_en_buffer_*]]
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
report_region_utilization
drop_regions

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
remove_fix_site_reserve
report_utilization placed
report_worst_paths SS 20
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS)/2_place.odb
write_def $::env(RESULTS)/2_place.def
write_verilog $::env(RESULTS)/2_place.v

# the groups' sites are judged on a trial global route, after the database is written
spare_route_trial $::env(RESULTS)/spares
