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

# trims
# After the trees and the spare hookups stand, each head's chain of delay stages is rebuilt so that
# its region's registers reach the target arrival of flow/config.tcl at SS and FF, and each
# SRAM pair's clock buffer takes stages until the pair's advance at FF meets its target. The
# builder adds or drops a level below the group gates on small changes of its input, and the
# trims absorb that at the head, where the whole region moves with it.
proc trim_sinks {net} {
  set pins [list]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match BUF* [$master getName]]} {
      lappend pins {*}[trim_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* [$master getName]]} {
      lappend pins {*}[trim_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc mean_arrivals {pins} {
  return [lmap corner {SS FF} {mean [lmap pin $pins {clock_latency $pin $corner}]}]
}

proc pin_arrivals {pin} {
  return [lmap corner {SS FF} {clock_latency $pin $corner}]
}

# a chain of buffers from a net to a load pin, evenly along the way
proc build_chain {prefix masters from_net from_place load to_place} {
  global block db dbu
  set old [lmap inst [$block getInsts] {expr {[regexp "^${prefix}_\\d+\$" [$inst getName]] ? $inst : [continue]}}]
  foreach inst $old {
    $inst setDoNotTouch 0
  }
  set held [[$load getInst] isDoNotTouch]
  [$load getInst] setDoNotTouch 0
  foreach inst $old {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  $load disconnect
  lassign $from_place from_x from_y
  lassign $to_place to_x to_y
  set net $from_net
  set count [llength $masters]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set share [expr {double($stage) / ($count + 1)}]
    set inst [odb::dbInst_create $block [$db findMaster [lindex $masters $stage-1]] ${prefix}_$stage]
    set out [odb::dbNet_create $block [string map {clock_trunk_ clock_} ${prefix}]_$stage]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation [expr {round(($from_x + ($to_x - $from_x) * $share) * $dbu) - [[$inst getMaster] getWidth] / 2}] \
      [expr {round(($from_y + ($to_y - $from_y) * $share) * $dbu)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set net $out
  }
  $load connect $net
  [$load getInst] setDoNotTouch $held
}

# an empty aim leaves that corner free
proc trim_miss {ss ff want_ss want_ff} {
  set miss 0.0
  if {$want_ss != ""} {
    set miss [expr {abs($ss - $want_ss)}]
  }
  if {$want_ff != ""} {
    set miss [expr {max($miss, abs($ff - $want_ff))}]
  }
  return $miss
}

# Chains of n delay buffers in which the last two take any of the trim cells are ranked by their
# delay, read as the delay of n plain stages plus what each trim cell adds. The best few are
# built and timed, and the nearest is kept.
proc trim_chain {prefix from_net from_place load to_place probe want {least 0} {most ""}} {
  global block clock_delay_buffer clock_trim_cells clock_trim_max_stages clock_trim_trials clock_trim_tolerance
  lassign $want want_ss want_ff
  if {$most == ""} {
    set most $clock_trim_max_stages
  }

  # a chain that meets its aim already stays
  set standing [list]
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> stage]} {
      lappend standing [list $stage [[$inst getMaster] getName]]
    }
  }
  set standing [lmap entry [lsort -integer -index 0 $standing] {lindex $entry 1}]
  lassign [pin_arrivals $probe] ss ff
  if {[llength $standing] >= $least && [trim_miss $ss $ff $want_ss $want_ff] <= $clock_trim_tolerance} {
    return $standing
  }

  # plain chains at a few lengths, the rest read off the line between them
  set probed [dict create]
  foreach count [lsort -integer -unique [list $least [expr {$least + 1}] [expr {($least + $most) / 2}] $most]] {
    build_chain $prefix [lrepeat $count $clock_delay_buffer] $from_net $from_place $load $to_place
    estimate_parasitics -placement
    dict set probed $count [pin_arrivals $probe]
  }
  set counts [dict keys $probed]
  set plain [dict create]
  for {set count $least} {$count <= $most} {incr count} {
    set low [lindex $counts 0]
    foreach known $counts {
      if {$known <= $count} {
        set low $known
      }
    }
    set high [lindex $counts end]
    foreach known [lreverse $counts] {
      if {$known > $count} {
        set high $known
      }
    }
    set share [expr {$high == $low ? 0.0 : double($count - $low) / ($high - $low)}]
    dict set plain $count [lmap a [dict get $probed $low] b [dict get $probed $high] {expr {$a + ($b - $a) * $share}}]
  }

  # what each trim cell adds in place of the last stage; the second last is taken to add the same
  set adds [dict create]
  set middle [expr {max(1, ($least + $most) / 2)}]
  lassign [dict get $probed $middle] base_ss base_ff
  foreach cell $clock_trim_cells {
    set masters [lrepeat $middle $clock_delay_buffer]
    lset masters end $cell
    build_chain $prefix $masters $from_net $from_place $load $to_place
    estimate_parasitics -placement
    lassign [pin_arrivals $probe] ss ff
    dict set adds 1 $cell [list [expr {$ss - $base_ss}] [expr {$ff - $base_ff}]]
    dict set adds 2 $cell [list [expr {$ss - $base_ss}] [expr {$ff - $base_ff}]]
  }

  # where the best guesses miss, the plain chains next to the best are timed and the guesses
  # ranked again
  set best ""
  set tried [dict create]
  for {set round 0} {$round < 3} {incr round} {
    set ranked [list]
    dict for {count arrival} $plain {
      lassign $arrival ss ff
      set lasts [expr {$count >= 1 ? $clock_trim_cells : $clock_delay_buffer}]
      set seconds [expr {$count >= 2 ? $clock_trim_cells : $clock_delay_buffer}]
      foreach last $lasts {
        foreach second $seconds {
          set guess_ss $ss
          set guess_ff $ff
          if {$count >= 1} {
            lassign [dict get $adds 1 $last] add_ss add_ff
            set guess_ss [expr {$guess_ss + $add_ss}]
            set guess_ff [expr {$guess_ff + $add_ff}]
          }
          if {$count >= 2} {
            lassign [dict get $adds 2 $second] add_ss add_ff
            set guess_ss [expr {$guess_ss + $add_ss}]
            set guess_ff [expr {$guess_ff + $add_ff}]
          }
          set masters [lrepeat $count $clock_delay_buffer]
          if {$count >= 1} {
            lset masters end $last
          }
          if {$count >= 2} {
            lset masters end-1 $second
          }
          if {![dict exists $tried $masters]} {
            lappend ranked [list [trim_miss $guess_ss $guess_ff $want_ss $want_ff] $masters]
          }
        }
      }
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$clock_trim_trials - 1}]] {
      set masters [lindex $entry 1]
      build_chain $prefix $masters $from_net $from_place $load $to_place
      estimate_parasitics -placement
      lassign [pin_arrivals $probe] ss ff
      dict set tried $masters 1
      set miss [trim_miss $ss $ff $want_ss $want_ff]
      if {$best == "" || $miss < [lindex $best 0]} {
        set best [list $miss $masters]
      }
    }
    if {[lindex $best 0] <= $clock_trim_tolerance} {
      break
    }
    set near [llength [lindex $best 1]]
    foreach count [list [expr {$near - 1}] $near [expr {$near + 1}]] {
      if {$count >= $least && $count <= $most && ![dict exists $probed $count]} {
        build_chain $prefix [lrepeat $count $clock_delay_buffer] $from_net $from_place $load $to_place
        estimate_parasitics -placement
        dict set probed $count [pin_arrivals $probe]
        dict set plain $count [dict get $probed $count]
      }
    }
  }
  build_chain $prefix [lindex $best 1] $from_net $from_place $load $to_place
  estimate_parasitics -placement
  return [lindex $best 1]
}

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

# the registers that drive an SRAM's inputs; tied inputs are startpoints of their own
proc sram_input_registers {name} {
  set inputs [list]
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin name] != "clk"} {
      lappend inputs $pin
    }
  }
  set drivers [list]
  foreach pin [register_clock_pins [get_fanin -to $inputs -startpoints_only]] {
    if {[get_full_name [get_property $pin instance]] != [get_full_name [get_cells $name]]} {
      lappend drivers $pin
    }
  }
  return $drivers
}

# each pair's clock buffer, with the net it hangs on and its two SRAMs
proc trim_srams {pairs} {
  global block db dbu clock_sram_advance clock_sram_buffers clock_sram_max_stages
  foreach pair $pairs {
    lassign $pair index trunk buffer srams
    set advances [list]
    set want [list]
    foreach sram $srams {
      set registers [sram_input_registers $sram]
      lassign [mean_arrivals $registers] registers_ss registers_ff
      lappend advances [expr {$registers_ff - [clock_latency [get_pins $sram/clk] FF]}]
      lappend want [expr {$registers_ff - $clock_sram_advance}]
    }
    set probe [get_pins [lindex $srams 0]/clk]
    set from [lmap value [inst_center [net_driver $trunk]] {expr {double($value) / $dbu}}]
    set to [lmap value [inst_center $buffer] {expr {double($value) / $dbu}}]
    set aim [list "" [mean $want]]

    set masters [trim_chain sram_clock_stage_$index $trunk $from [$buffer findITerm A] $to $probe $aim 0 $clock_sram_max_stages]

    # the pair's buffer size steps finer than a stage
    set best ""
    foreach master $clock_sram_buffers {
      $buffer swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set miss [trim_miss "" [clock_latency $probe FF] "" [lindex $aim 1]]
      if {$best == "" || $miss < [lindex $best 0]} {
        set best [list $miss $master]
      }
    }
    set master [lindex $best 1]
    $buffer swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set after [lmap sram $srams {expr {[mean [lmap pin [sram_input_registers $sram] {clock_latency $pin FF}]] - [clock_latency [get_pins $sram/clk] FF]}}]
    puts [format "clock top: sram_clock_buffer_%d advance %s ps at FF, %s ps as %s with %d stages (%s), target %.1f" $index \
      [join [lmap value $advances {format %.1f $value}] " / "] [join [lmap value $after {format %.1f $value}] " / "] \
      [regsub {_ASAP7.*} $master {}] [llength $masters] [join [lmap cell $masters {regsub {_ASAP7.*} $cell {}}] " "] \
      $clock_sram_advance]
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

