source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] scan.tcl]

set stage $::env(ECO_STAGE)
set results $::env(RESULTS)
set db [ord::get_db]

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# timing as sign-off extracted it, from a run on exactly this layout
set handle [open [file join $::env(ECO_SPEF_DIR) .. report.json]]
set record [read $handle]
close $handle
set start_def $::env(ECO_START_DEF)
set signed_def ""
regexp "\"[string map {. \\.} $start_def]\": *\"(\[0-9a-f\]{64})\"" $record -> signed_def
if {$signed_def != [lindex [exec sha256sum $start_def] 0]} {
  error "eco: the parasitics in $::env(ECO_SPEF_DIR) come from another layout than $start_def"
}
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
set setup_before [worst_slack -max -corner SS]
set hold_before [worst_slack -min -corner FF]
report_worst_paths SS 5
report_worst_hold FF 5

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# cones of the changed registers
# The clip transport with its local reset and the clip bits are new. Of the status register's first stage only the
# bits that read ERROR 5:4 and ID 9:8 change, so only their cones are copied; equivalence
# with the resynthesized netlist shows every other register unchanged.
set changed_registers {
  clip_reset
  clip_pulse*
  config_unit.clip_bits*
  config_unit.status_register_data[4]
  config_unit.status_register_data[5]
  config_unit.status_register_data[8]
  config_unit.status_register_data[9]
}
set cone_file $results/${stage}_cones.tcl
exec python3 scripts/eco_cones.py --netlist $::env(ECO_NETLIST) --layout-netlist $::env(ECO_LAYOUT_NETLIST) \
  --liberty-dir $platform_dir/lib/NLDM --registers {*}$changed_registers --out $cone_file >@ stdout
source $cone_file

# fill is taken out for legalization and put back where no new cell landed, so that the
# fill of the untouched rows keeps its names and places
set start_fill [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_SPACER"} {
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
global_route -start_incremental
remove_fillers

# new cells; registers and clock gates keep their names, other cells take the prefix.
# The new flops are made as scan flops, because the chains are stitched.
set new_insts [dict create]
foreach cell [dict get $cones cells] {
  set name [dict get $cell name]
  set master_name [dict get $cell master]
  if {[regexp {^DFFHQNx([0-9]+)_} $master_name -> size]} {
    set master_name SDFHx${size}_ASAP7_75t_L
  } elseif {![dict get $cell register]} {
    set name eco_clip[string map {_ ""} $name]
  }
  # the database keeps the brackets of register names escaped, as the netlist reader left them
  set name [string map {[ \\[ ] \\]} $name]
  set master [$db findMaster $master_name]
  if {$master == "NULL" || [$block findInst $name] != "NULL"} {
    error "eco: can't make $name of $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set new_insts [dict get $cell name] $inst
}

# nets inside the cones are new; the others are the layout's nets at the same register pins
proc cone_net {key} {
  global block cones cone_nets
  if {[dict exists $cone_nets $key]} {
    return [dict get $cone_nets $key]
  }
  set kind [dict get $cones nets $key]
  switch [dict get $kind kind] {
    new {
      set net [odb::dbNet_create $block eco_clip_net[string map {_ ""} $key]]
    }
    pin {
      set inst [$block findInst [dict get $kind inst]]
      set iterm [$inst findITerm [dict get $kind pin]]
      set net [$iterm getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block eco_clip_net[string map {_ ""} $key]]
        $iterm connect $net
      }
    }
    port {
      return ""
    }
  }
  dict set cone_nets $key $net
  return $net
}

set cone_nets [dict create]
set port_pins [list]
foreach cell [dict get $cones cells] {
  set inst [dict get $new_insts [dict get $cell name]]
  dict for {pin key} [dict get $cell pins] {
    set net [cone_net $key]
    if {$net == ""} {
      lappend port_pins [list $inst $pin [dict get $cones nets $key port]]
    } else {
      [$inst findITerm $pin] connect $net
    }
  }
}

# the changed registers take their new cones; what fed them before is left without load
set old_drivers [list]
foreach connection [dict get $cones connections] {
  set iterm [[$block findInst [dict get $connection inst]] findITerm [dict get $connection pin]]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [cone_net [dict get $connection net]]
  lappend old_drivers $old_net
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# dead cells, from the old cones back to the first cell that still has a load
set removed [list]
set queue [lmap net $old_drivers {$net getName}]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net == "NULL" || [has_load $net]} {
    continue
  }
  set inst [net_driver_inst $net]
  if {$inst == "" || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [has_load [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  set queue [concat $queue $inputs]
}
puts "eco: [llength $removed] cells left without load removed"

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# first places: each new cell at the mean of what it connects to, the layout's cells fixed
proc connected_points {inst positions} {
  set points [list]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour == $inst} {
        continue
      }
      if {[dict exists $positions [$neighbour getName]]} {
        lappend points [dict get $positions [$neighbour getName]]
      } elseif {[$neighbour isPlaced]} {
        lappend points [inst_center $neighbour]
      }
    }
  }
  return $points
}

# The registers of a new gate go together where their fan-in comes from, with the gate beside
# them, so that the gated clock stays short: the clip transport sits beside the table row
# between the branches and the clip bits in the configuration unit.
proc fanin_points {inst} {
  global new_insts
  set points [list]
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI} || [$iterm getNet] == "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
          continue
        }
        set driver [$other getInst]
        set name [$driver getName]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {![dict exists $new_insts $name] && ![string match eco_clip* $name]} {
          lappend points [inst_center $driver]
        } elseif {![regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]} {
          lappend queue $driver
        }
      }
    }
  }
  return $points
}

proc centre {points} {
  return [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]
}

# a new register on the undivided clock (a local reset) joins the new gate that it feeds
proc attached_gate {inst} {
  global new_insts
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set other [$load getInst]
        set master [[$other getMaster] getName]
        if {[dict exists $seen [$other getName]] || ![dict exists $new_insts [$other getName]]
            && ![string match eco_clip* [$other getName]]} {
          continue
        }
        dict set seen [$other getName] 1
        if {[string match ICG* $master]} {
          return $other
        } elseif {[string match SDFH* $master] && [$other findITerm CLK] != "NULL"
                  && [[$other findITerm CLK] getNet] != "NULL"} {
          return [net_driver_inst [[$other findITerm CLK] getNet]]
        } elseif {![string match SDFH* $master]} {
          lappend queue $other
        }
      }
    }
  }
  error "eco: [$inst getName] feeds no new clock gate"
}

set positions [dict create]
set free_insts [dict values $new_insts]
set logic_insts [list]
set gate_registers [dict create]
foreach inst $free_insts {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    dict set gate_registers [$inst getName] [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {$iterm getInst} else {continue}
    }]
  } elseif {![string match SDFH* $master]} {
    lappend logic_insts $inst
  }
}
set local_resets [list]
foreach inst $free_insts {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] == "NULL"} {
    lappend local_resets $inst
  }
}
foreach inst $local_resets {
  dict lappend gate_registers [[attached_gate $inst] getName] $inst
}
dict for {gate registers} $gate_registers {
  set gated [lmap register $registers {if {$register in $local_resets} {continue} else {set register}}]
  set points [concat {*}[lmap register $gated {fanin_points $register}]]
  foreach cell [concat [list [$block findInst $gate]] $registers] {
    dict set positions [$cell getName] [centre $points]
  }
}
foreach inst $free_insts {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $positions [$inst getName]]} {
    error "eco: [$inst getName] is neither behind a new clock gate nor feeds one"
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $logic_insts {
    set points [connected_points $inst $positions]
    if {[llength $points] > 0} {
      dict set positions [$inst getName] [list [mean [lmap point $points {lindex $point 0}]] \
        [mean [lmap point $points {lindex $point 1}]]]
    }
  }
}

# the scan nets are held against repair, so the hold is lifted for each connection
proc connect_held {iterm net} {
  set old [$iterm getNet]
  if {$old != "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  if {$net != ""} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
  }
}

# the net of the undivided tree that clocks a register, through its gate if it has one
proc root_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 12} {incr level} {
    if {[regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]]} {
      return [$net getName]
    }
    set driver [net_driver_inst $net]
    if {$driver == ""} {
      return [$net getName]
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  error "eco: no leaf of the tree found above [$inst getName]"
}

# scan chains, and the leaf of the tree above each flop of the chains one flop short
set chains [list]
set handle [open $::env(ECO_CHAINS_IN)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> index scan_in scan_out length]} {
    lappend chains [list $index $scan_in $scan_out $length [list]]
  } elseif {[string trim $line] != ""} {
    set chain [lindex $chains end]
    lset chains end 4 [concat [lindex $chain 4] [list [string trim $line]]]
  }
}
close $handle
set longest [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 3}]]
set short_flops [list]
foreach chain $chains {
  lassign $chain index scan_in scan_out length flops
  if {$length < $longest} {
    foreach flop $flops {
      set inst [$block findInst $flop]
      lappend short_flops [list $flop $index [root_leaf $inst] {*}[inst_center $inst]]
    }
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each new gate hangs on a leaf of the tree, and each of its registers goes into a chain one
# flop short ahead of a flop that the same leaf clocks, so that the scan hop keeps its hold.
# The leaf is the one nearest the gate and such flops nearest its registers.
set followers [dict create]
set used_chains [list]
set leaves [lsort -unique [lmap flop $short_flops {lindex $flop 2}]]
foreach gate $free_insts {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gate_point [dict get $positions [$gate getName]]
  set registers [dict get $gate_registers [$gate getName]]
  set best ""
  set best_cost 1e30
  foreach leaf $leaves {
    set leaf_point [inst_center [net_driver_inst [$block findNet $leaf]]]
    set cost [distance $gate_point $leaf_point]
    set taken $used_chains
    set chosen [list]
    foreach register $registers {
      set point [dict get $positions [$register getName]]
      set nearest ""
      set nearest_distance 1e30
      foreach flop $short_flops {
        lassign $flop name index flop_leaf x y
        if {$flop_leaf == $leaf && $index ni $taken && [distance $point [list $x $y]] < $nearest_distance} {
          set nearest [list $name $index]
          set nearest_distance [distance $point [list $x $y]]
        }
      }
      if {$nearest == ""} {
        set cost 1e30
        break
      }
      lappend chosen [list [$register getName] {*}$nearest]
      lappend taken [lindex $nearest 1]
      set cost [expr {$cost + $nearest_distance}]
    }
    if {$cost < $best_cost} {
      set best [list $leaf $chosen]
      set best_cost $cost
    }
  }
  if {$best == ""} {
    error "eco: no leaf of the tree clocks flops of enough chains one flop short for [$gate getName]"
  }
  lassign $best leaf chosen
  connect_held [$gate findITerm CLK] [$block findNet $leaf]
  foreach register $registers {
    if {$register in $local_resets} {
      connect_held [$register findITerm CLK] [$block findNet $leaf]
    }
  }
  foreach item $chosen {
    lassign $item register follower index
    dict set followers $register [list $follower $index]
    lappend used_chains $index
  }
  puts "eco: [$gate getName]/CLK joins $leaf, which clocks [join [lmap item $chosen {lindex $item 1}] { and }]"
}

# scan enable of the new gates comes from the nearest gate
proc nearest_inst {point names} {
  global block
  set best ""
  set best_distance 1e30
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      continue
    }
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set enable_sinks [lmap inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $new_insts [$inst getName]]} {
    $inst getName
  } else {
    continue
  }
}]
foreach port_pin $port_pins {
  lassign $port_pin inst pin port
  set point [dict get $positions [$inst getName]]
  switch $port {
    clk {
      if {[[$inst findITerm $pin] getNet] == "NULL"} {
        error "eco: [$inst getName]/$pin reads the clock and is no new gate"
      }
      continue
    }
    scan_en {
      set source [nearest_inst $point $enable_sinks]
      set source_pin SE
    }
    default {
      error "eco: [$inst getName]/$pin reads port $port, which the ECO does not connect"
    }
  }
  connect_held [$inst findITerm $pin] [[$source findITerm $source_pin] getNet]
  puts "eco: [$inst getName]/$pin joins [[[$source findITerm $source_pin] getNet] getName] at [$source getName]"
}
foreach inst $free_insts {
  set point [dict get $positions [$inst getName]]
  $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
  $inst setPlacementStatus PLACED
}

# only new cells move in legalization
proc legalize_new {} {
  global block start_insts
  set locked [list]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name] && [$inst isPlaced]
        && [dict get $start_insts $name] == [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new

# A new gate on a leaf clocks its registers well ahead of the tree's gated branches, which
# reach their flops through two or three more buffers. Clock buffers go ahead of each new
# gate until its registers are clocked within 15 ps of their scan followers at SS.
foreach gate $free_insts {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set registers [lmap register [dict get $gate_registers [$gate getName]] {
    if {$register in $local_resets} {continue} else {set register}
  }]
  set target [mean [lmap register $registers {
    clock_latency [get_pins [lindex [dict get $followers [$register getName]] 0]/CLK] SS
  }]]
  for {set added 0} {$added < 12} {incr added} {
    set latency [mean [lmap register $registers {clock_latency [get_pins [$register getName]/CLK] SS}]]
    if {$latency >= $target - 15.0} {
      break
    }
    insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell BUFx4f_ASAP7_75t_L \
      -buffer_name eco_clip_clock -net_name eco_clip_clock_net
  }
  puts "eco: [$gate getName] takes $added clock buffers, its registers at [format %.1f $latency] ps\
    against [format %.1f $target] ps at their followers (SS)"

  # a local reset of the gate's registers takes the gate's own clock, so that it leaves with them
  foreach register [dict get $gate_registers [$gate getName]] {
    if {$register in $local_resets} {
      connect_held [$register findITerm CLK] [[$gate findITerm CLK] getNet]
    }
  }
}
legalize_new

set spliced [list]
# each new flop goes into its chain ahead of its follower
foreach inst $free_insts {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [dict get $followers [$inst getName]] follower_name index
  set best_distance [distance [inst_center $inst] [inst_center [$block findInst $follower_name]]]
  set leaf [root_leaf $inst]
  set follower [$block findInst $follower_name]
  set scan_net [[$follower findITerm SI] getNet]
  connect_held [$follower findITerm SI] ""
  connect_held [$inst findITerm SI] $scan_net
  set out_net [[$inst findITerm QN] getNet]
  if {$out_net == "NULL"} {
    set out_net [odb::dbNet_create $block [$inst getName]_qn]
    [$inst findITerm QN] connect $out_net
  }
  connect_held [$follower findITerm SI] $out_net
  connect_held [$inst findITerm SE] [[$follower findITerm SE] getNet]
  set position [lsearch -exact [lindex $chains $index 4] $follower_name]
  lset chains $index 4 [linsert [lindex $chains $index 4] $position [string map {\\ ""} [$inst getName]]]
  lset chains $index 3 [expr {[lindex $chains $index 3] + 1}]
  lappend spliced [list [$inst getName] $index $follower_name [format %.1f [expr {$best_distance / 1000.0}]]]
  puts "eco: [$inst getName] joins chain $index ahead of $follower_name on $leaf, [format %.1f [expr {$best_distance / 1000.0}]] um away"
}
set handle [open $results/${stage}_scan_chains.txt w]
foreach chain $chains {
  lassign $chain index scan_in scan_out length flops
  puts $handle "chain $index $scan_in $scan_out $length"
  foreach flop $flops {
    puts $handle "  $flop"
  }
}
close $handle

# repair of the new paths. Setup keeps 5 ps in hand, as in the closing ECO of the release.
# The start cells are held, so that repair buffers rather than resizes and no start cell moves.
foreach name [dict keys $start_insts] {
  set inst [$block findInst $name]
  if {$inst != "NULL"} {
    $inst setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -setup_margin 5
repair_hold -0.1
foreach name [dict keys $start_insts] {
  set inst [$block findInst $name]
  if {$inst != "NULL"} {
    $inst setDoNotTouch 0
  }
}

# The new scan hops came out of routing 1.2 ps short of hold after the placed estimate gave
# them over 4 ps, and a margin for every endpoint padded thousands of old scan hops. The
# inputs of the new flops and of their followers therefore get delay cells one at a time
# until the estimate holds 10 ps.
set hold_pins [list]
foreach inst $free_insts {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend hold_pins [$inst getName]/D [$inst getName]/SI [lindex [dict get $followers [$inst getName]] 0]/SI
  }
}
foreach name $hold_pins {
  for {set added 0} {$added < 4} {incr added} {
    set slack [get_property [get_pins $name] slack_min]
    if {$slack >= 10.0} {
      break
    }
    insert_buffer -load_pins [get_pins $name] -buffer_cell HB1xp67_ASAP7_75t_L -buffer_name eco_clip_hold \
      -net_name eco_clip_hold_net
    puts "eco: delay cell ahead of $name, whose hold slack was [format %.1f $slack] ps"
  }
}
legalize_new

# nets whose pins changed or moved are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name] || [dict get $start_insts $name] != [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] != [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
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
detailed_route -output_drc $results/${stage}_drc.rpt -verbose 1

# hold of the new hops on the routed wires: a delay cell goes ahead of each pin still under
# 3 ps, and the changed nets are routed again, for at most three rounds
for {set round 0} {$round < 3} {incr round} {
  # the extraction is read back, because it annotates every corner only from the file
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/${stage}_round.spef
  read_spef $results/${stage}_round.spef
  set short [list]
  foreach name $hold_pins {
    set slack [get_property [get_pins $name] slack_min]
    if {$slack < 3.0} {
      lappend short $name $slack
    }
  }
  if {[llength $short] == 0} {
    break
  }
  global_route -start_incremental
  set changed [list]
  foreach {name slack} $short {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    lappend changed [$net getName]
    insert_buffer -load_pins [get_pins $name] -buffer_cell HB1xp67_ASAP7_75t_L -buffer_name eco_clip_hold \
      -net_name eco_clip_hold_net
    lappend changed [[[sta::sta_to_db_pin [get_pins $name]] getNet] getName]
    puts "eco: routed hold at $name was [format %.1f $slack] ps, a delay cell goes ahead of it"
  }
  legalize_new
  foreach name $changed {
    set net [$block findNet $name]
    dict set touched $name 1
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route_checked -end_incremental
  detailed_route -output_drc $results/${stage}_drc.rpt -verbose 1
}

set occupied [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name] || [dict get $start_insts $name] != [list [[$inst getMaster] getName] [$inst getLocation]]} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}
set restored 0
foreach fill $start_fill {
  lassign $fill name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: $restored of [llength $start_fill] fill cells put back"
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_supply_pins
check_placement

write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v
write_layout $results/$stage.gds

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$stage.spef
read_spef $results/$stage.spef
set setup_after [worst_slack -max -corner SS]
set hold_after [worst_slack -min -corner FF]

# the record of the change
set added [list]
set end_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set end_insts $name 1
  if {![dict exists $start_insts $name]} {
    lappend added [list $name [[$inst getMaster] getName]]
  }
}
set gone [list]
dict for {name start} $start_insts {
  if {![dict exists $end_insts $name]} {
    lappend gone [list $name [lindex $start 0]]
  }
}
set markers 0
set handle [open $results/${stage}_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
set handle [open $results/${stage}_record.tcl w]
puts $handle [list set added $added]
puts $handle [list set removed $gone]
puts $handle [list set dead $removed]
puts $handle [list set spliced $spliced]
puts $handle [list set rerouted [dict size $touched]]
puts $handle [list set markers $markers]
puts $handle [list set slack [list setup_ss_before $setup_before setup_ss_after $setup_after \
  hold_ff_before $hold_before hold_ff_after $hold_after]]
close $handle
puts "eco: [llength $added] cells added, [llength $gone] removed ([llength $removed] without load),\
  [dict size $touched] nets routed again, $markers router markers"
puts "eco: setup at SS [format %.1f $setup_before] -> [format %.1f $setup_after] ps,\
  hold at FF [format %.1f $hold_before] -> [format %.1f $hold_after] ps"

report_clock_tree {SS TT FF}
report_utilization eco
report_worst_paths SS 20
report_worst_hold FF 20
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
