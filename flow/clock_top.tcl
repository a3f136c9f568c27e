set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# floorplan
set die [$block getDieArea]
set box_width [expr {double([$die xMax]) / $dbu}]
set box_height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {$box_width * (1.0 - $notch_fraction)}]
set notch_y [expr {$box_height * (1.0 - $notch_fraction)}]
set table_top 0.0
set row_end 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set table_top [expr {max($table_top, double([[$inst getBBox] yMax]) / $dbu + [lindex $macro_halo 1])}]
    set row_end [expr {max($row_end, double([[$inst getBBox] xMax]) / $dbu + [lindex $macro_halo 0])}]
  }
}
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]

# trunk
# The east head sits in the band between the notch and the end of the table row, where the
# gates of both amplitude lines and the egress meet, and its trees are the deepest, so it
# takes the clock through a relay alone. The other heads hang on the hub behind delay stages.
set band [expr {($table_top + $notch_y) / 2}]
set trunk [dict create \
  root   [list port BUFx16f_ASAP7_75t_L 1.0 $pin_y] \
  hub    [list root BUFx16f_ASAP7_75t_L [expr {$notch_x * 0.6}] [expr {$notch_y - 2.0}]] \
  relay  [list root BUFx16f_ASAP7_75t_L [expr {($notch_x + $row_end) / 4}] $band] \
  east   [list relay BUFx12f_ASAP7_75t_L [expr {($notch_x + $row_end) / 2}] $band] \
  west   [list hub BUFx12f_ASAP7_75t_L [expr {$notch_x * 0.15}] [expr {$notch_y - 4.0}]] \
  arm    [list hub BUFx12f_ASAP7_75t_L [expr {$notch_x * 0.4}] [expr {($notch_y + $box_height) / 2}]] \
  phase  [list hub BUFx12f_ASAP7_75t_L [expr {$notch_x * 0.8}] [expr {$notch_y + 4.0}]] \
  tables [list hub BUFx12f_ASAP7_75t_L [expr {$notch_x * 0.7}] $table_top]]
set clock_heads {west arm phase tables east}

proc trunk_buffer {name master x y driver} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] clock_trunk_$name]
  set net [odb::dbNet_create $block clock_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set_dont_touch [get_cells clock_trunk_$name]
  return $net
}

# delay stages sit evenly along the way from the driver to the head
set trunk_nets [dict create port $clock_net]
set trunk_places [dict create port [list 0.0 $pin_y]]
set trunk_drivers [dict create]
dict for {name entry} $trunk {
  lassign $entry driver master x y
  lassign [dict get $trunk_places $driver] from_x from_y
  set net [dict get $trunk_nets $driver]
  set stages [expr {[dict exists $clock_head_stages $name] ? [dict get $clock_head_stages $name] : 0}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / ($stages + 1)}]
    set net [trunk_buffer ${name}_$stage $clock_delay_buffer [expr {$from_x + ($x - $from_x) * $share}] \
      [expr {$from_y + ($y - $from_y) * $share}] $net]
  }
  dict set trunk_nets $name [trunk_buffer $name $master $x $y $net]
  dict set trunk_places $name [list $x $y]
  dict set trunk_drivers $name $driver
}

# After the trees and the spare hookups stand, each head's chain of delay stages is rebuilt so that
# its region's registers reach the target arrival of flow/config.tcl at SS and FF. The builder
# adds or drops a level below the group gates on small changes of its input, and the trims
# absorb that at the head, where the whole region moves with it.
proc trim_heads {} {
  global block dbu trunk_drivers trunk_nets trunk_places clock_heads clock_region_targets branch_gates
  foreach name $clock_heads {
    set head [$block findInst clock_trunk_$name]
    set sinks [trim_sinks [[$head findITerm Y] getNet]]
    lassign [mean_arrivals $sinks] before_ss before_ff
    set driver [dict get $trunk_drivers $name]
    set probe [get_pins clock_trunk_$name/Y]
    set want [list [expr {[clock_latency $probe SS] + [dict get $clock_region_targets $name] - $before_ss}] ""]
    set masters [trim_chain clock_trunk_$name [dict get $trunk_nets $driver] [dict get $trunk_places $driver] \
      [$head findITerm A] [dict get $trunk_places $name] $probe $want]
    lassign [mean_arrivals $sinks] after_ss after_ff
    puts [format "clock top: %s region %.1f / %.1f ps at SS / FF, %.1f / %.1f ps with %d stages (%s), target %.1f ps at SS" \
      $name $before_ss $before_ff $after_ss $after_ff [llength $masters] [join [lmap cell $masters {regsub {_ASAP7.*} $cell {}}] " "] \
      [dict get $clock_region_targets $name]]
  }
  foreach branch $branch_gates {
    lassign $branch name gate prefix
    set sinks [trim_sinks [[$gate findITerm GCLK] getNet]]
    lassign [mean_arrivals $sinks] before_ss before_ff
    set driver [dict get $trunk_drivers $name]
    set probe [get_pins [$gate getName]/CLK]
    set want [list [expr {[clock_latency $probe SS] + [dict get $clock_region_targets $name] - $before_ss}] ""]
    set masters [trim_chain $prefix [dict get $trunk_nets $driver] [dict get $trunk_places $driver] [$gate findITerm CLK] \
      [lmap value [inst_center $gate] {expr {double($value) / $dbu}}] $probe $want 1]
    lassign [mean_arrivals $sinks] after_ss after_ff
    puts [format "clock top: %s (%s, %d registers) %.1f / %.1f ps at SS / FF, %.1f / %.1f ps with %d stages (%s)" \
      [$gate getName] $name [llength $sinks] $before_ss $before_ff $after_ss $after_ff [llength $masters] \
      [join [lmap cell $masters {regsub {_ASAP7.*} $cell {}}] " "]]
  }
}

proc drives_gates {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net == "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# regions
proc clock_region {name x y} {
  global notch_x notch_y table_top row_end
  switch -regexp -- $name {
    {^(ingress|config_unit|reset_sync|reset_in|clip_)} { return west }
    {^lane_path\\?\[\d\\?\]\.cordic\.} { return arm }
    {^nco\.} { return arm }
    {^lane_path\\?\[\d\\?\]\.(split|main_phase_sum|peak_phase_sum)\.} { return phase }
    {^peak_phase_line\.} { return phase }
    {^(main|peak)_group_gate\.} { return tables }
    {_table\.} { return tables }
    {^(main_amp_line|peak_amp_line|egress)\.} { return east }
  }
  if {$x > $row_end} {
    return east
  }
  if {$y < $table_top} {
    return tables
  }
  if {$y > $notch_y} {
    return [expr {$x < $notch_x * 0.6 ? "arm" : "phase"}]
  }
  return [expr {$x < $notch_x * 0.3 ? "west" : "phase"}]
}

# A gate that drives other gates and has many registers below takes its clock through a chain
# of its own from the head's driver. On the head's net the builder padded every other sink of
# the region up to the deepest of these branches, whose level count flips on small changes of
# its input.
set region_counts [dict create]
set branch_gates [list]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match clock_trunk_* [$inst getName]]} {
    continue
  }
  lassign [inst_center $inst] x y
  set region [clock_region [string map {\\ {}} [$inst getName]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $iterm disconnect
  if {[drives_gates $inst] && [llength [trim_sinks [[$inst findITerm GCLK] getNet]]] >= $clock_branch_registers} {
    set driver [dict get $trunk_drivers $region]
    set prefix clock_trunk_${region}_gate[llength $branch_gates]
    build_chain $prefix [list $clock_delay_buffer] [dict get $trunk_nets $driver] [dict get $trunk_places $driver] $iterm \
      [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend branch_gates [list $region $inst $prefix]
    puts "clock top: [$inst getName] of $region on a branch of its own from the [dict get $trunk_drivers $region]"
    continue
  }
  $iterm connect [dict get $trunk_nets $region]
  dict incr region_counts $region
}
dict for {region count} $region_counts {
  puts "clock top: $count sinks on the head of $region"
}
set clock_head_nets [lmap region $clock_heads {[dict get $trunk_nets $region] getName}]

