proc micron_area {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

proc l_area {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    set area [expr {$area + double($x1) * $y2 - double($x2) * $y1}]
  }
  return [expr {abs($area) / 2.0 / ($dbu * $dbu)}]
}

proc report_utilization {stage} {
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [micron_area [$inst getBBox]]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] == "CORE_SPACER"} {
      continue
    } elseif {[$master getType] == "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set area [l_area]
  puts [format "%s utilization over the L: %.2f%% (cells %.1f, taps %.1f, macros %.1f um2 over %.1f um2), %.2f%% without taps" \
    $stage [expr {100.0 * ($cells + $taps + $macros) / $area}] $cells $taps $macros $area [expr {100.0 * ($cells + $macros) / $area}]]
}

proc report_region_utilization {} {
  set block [ord::get_db_block]
  puts [format "%-22s %10s %10s %8s %8s" region area_um2 cells_um2 util outside]
  foreach region [$block getRegions] {
    set area 0.0
    foreach box [$region getBoundaries] {
      set area [expr {$area + [micron_area $box]}]
    }
    set cells 0.0
    set outside 0
    set members [list]
    foreach group [$region getGroups] {
      lappend members {*}[$group getInsts]
    }
    foreach inst $members {
      set cells [expr {$cells + [micron_area [$inst getBBox]]}]
      set inside 0
      set bbox [$inst getBBox]
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
    puts [format "%-22s %10.1f %10.1f %7.1f%% %8d" [$region getName] $area $cells [expr {100.0 * $cells / $area}] $outside]
  }
}

proc unit_of {name} {
  if {[regexp {^lane_path\\?\[(\d+)\\?\]\.([a-z_]+)} $name -> lane unit]} {
    return "$unit\[$lane\]"
  }
  if {[regexp {^([a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc report_worst_paths {corner count} {
  puts "worst setup slack at $corner: [format %.1f [worst_slack -max -corner $corner]] ps"
  set paths [list]
  foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count $count -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    lappend paths [list [get_property $path_end slack] $start $end]
  }
  puts [format "%8s  %-18s %-18s %s" slack_ps from_unit to_unit "startpoint -> endpoint"]
  foreach path [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]] {
    lassign $path slack start end
    puts [format "%8.1f  %-18s %-18s %s -> %s" $slack [unit_of $start] [unit_of $end] $start $end]
  }
}

proc report_worst_hold {corner count} {
  puts "worst hold slack at $corner: [format %.1f [worst_slack -min -corner $corner]] ps"
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count $count -endpoint_path_count 1] {
    puts [format "%8.1f  %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# rising-edge latency of a clock pin, midway between early and late
proc clock_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "report: no rising clock edge reaches [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_clock_pins {pins} {
  set clock_pins [dict create]
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      dict set clock_pins [get_full_name $pin] $pin
      continue
    }
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clock_pins]
}

# rising-edge registers of the tree; macros and clock gates are no sinks of it
proc tree_sinks {} {
  set sinks [list]
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {![get_property $inst is_macro] && ![string match ICG* [get_property $inst ref_name]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# spread of the register clocks, the port registers against the mean arrival, the advance of
# each SRAM clock over the registers that drive its inputs, and the clock slew
proc report_clock_tree {corners} {
  set sinks [tree_sinks]
  set arrivals [dict create]
  foreach corner $corners {
    foreach pin $sinks {
      dict set arrivals $corner $pin [clock_latency $pin $corner]
    }
  }
  set block [ord::get_db_block]
  set port_pins [register_clock_pins [concat \
    [get_fanout -from [get_ports {bb_valid bb_cfg bb_data[*] scan_in[*]}] -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]]]
  set srams [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
  set sram_inputs [list]
  foreach corner $corners {
    set latencies [dict get $arrivals $corner]
    set average [mean [dict values $latencies]]
    set low [tcl::mathfunc::min {*}[dict values $latencies]]
    set high [tcl::mathfunc::max {*}[dict values $latencies]]
    set worst 0.0
    foreach pin $port_pins {
      set name [get_full_name $pin]
      if {![dict exists $latencies $pin]} {
        error "report: the port register $name is no sink of the clock tree"
      }
      set worst [expr {max($worst, abs([dict get $latencies $pin] - $average))}]
    }
    puts [format "clock tree %s: %d registers, latency %.1f to %.1f ps, mean %.1f, %d port registers within %.1f ps of the mean" \
      $corner [dict size $latencies] $low $high $average [llength $port_pins] $worst]

    set advances [list]
    set mean_advances [list]
    foreach name $srams {
      set clock_pin [get_pins $name/clk]
      set sram_latency [clock_latency $clock_pin $corner]
      set inputs [list]
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin name] != "clk"} {
          lappend inputs $pin
        }
      }
      # tied inputs (the unused data bits) are startpoints of their own and are left out
      set drivers [list]
      foreach pin [register_clock_pins [get_fanin -to $inputs -startpoints_only]] {
        if {[get_full_name [get_property $pin instance]] != [get_full_name [get_cells $name]]} {
          lappend drivers $pin
        }
      }
      set register_latencies [lmap pin $drivers {clock_latency $pin $corner}]
      set least [tcl::mathfunc::min {*}$register_latencies]
      lappend advances [expr {$least - $sram_latency}]
      lappend mean_advances [expr {[mean $register_latencies] - $sram_latency}]
      puts [format "  %-40s clock %.1f ps, %d input registers at %.1f ps on average, advance %.1f ps at the earliest" \
        $name $sram_latency [llength $drivers] [mean $register_latencies] [expr {$least - $sram_latency}]]
      if {$corner == [lindex $corners 0]} {
        lappend sram_inputs {*}$inputs
      }
    }
    puts [format "sram clock advance %s: %.1f to %.1f ps over the mean input register, %.1f to %.1f ps over the earliest" $corner \
      [tcl::mathfunc::min {*}$mean_advances] [tcl::mathfunc::max {*}$mean_advances] [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
  }
  set hold [tcl::mathfunc::min {*}[lmap pin $sram_inputs {get_property $pin slack_min}]]
  puts [format "sram inputs: %d pins, worst hold slack %.1f ps" [llength $sram_inputs] $hold]

  set slowest 0.0
  foreach pin $sinks {
    with_output_to_variable text {report_slews -corner TT -digits 2 $pin}
    if {![regexp { \^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      error "report: no slew read at [get_full_name $pin]: $text"
    }
    set slowest [expr {max($slowest, $rise, $fall)}]
  }
  puts [format "clock slew TT: %.1f ps at most at the register clock pins" $slowest]
}
