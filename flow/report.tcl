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
