# threshold recovery: cells of the given list move from LVT to RVT in bands of setup slack,
# from the most slack down, and a band's cells on any path left under the margin move back
proc instance_slack {inst} {
  set worst 1e9
  set iter [$inst pin_iterator]
  while {[$iter has_next]} {
    set pin [$iter next]
    if {[$pin is_driver]} {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  $iter finish
  return $worst
}

# instances on a path, the loads of its nets and of the clock nets at both ends
proc path_neighbours {end} {
  set pins [[$end path] pins]
  set capture [sta::find_pin "[get_full_name [[lindex $pins end] instance]]/CLK"]
  if {$capture != "NULL"} {
    lappend pins $capture
  }
  set names [list]
  foreach pin $pins {
    lappend names [get_full_name [$pin instance]]
    set net [$pin net]
    if {$net == "NULL"} {
      continue
    }
    set iter [$net pin_iterator]
    while {[$iter has_next]} {
      lappend names [get_full_name [[$iter next] instance]]
    }
    $iter finish
  }
  return [lsort -unique $names]
}

proc flavour_cell {inst flavour} {
  set name [get_full_name [$inst liberty_cell]]
  set base [regsub {_ASAP7_75t_[A-Z]+$} [lindex [split $name /] end] ""]
  return [lindex [get_lib_cells */${base}_ASAP7_75t_$flavour] 0]
}

# the worst path of each end, among all paths or among those from an input or to an output
proc recovery_ends {slack_ps {ports 0}} {
  if {!$ports} {
    return [find_timing_paths -path_delay max -slack_max $slack_ps -group_path_count 100000 -endpoint_path_count 1]
  }
  return [concat \
    [find_timing_paths -path_delay max -from [all_inputs] -slack_max $slack_ps -group_path_count 100000 -endpoint_path_count 1] \
    [find_timing_paths -path_delay max -to [all_outputs] -slack_max $slack_ps -group_path_count 100000 -endpoint_path_count 1]]
}

proc recover_threshold {names margin_ps bands_ps {port_margin_ps ""}} {
  if {$port_margin_ps eq ""} {
    set port_margin_ps $margin_ps
  }
  # cells that earlier steps hold, such as the port buffers, keep their master
  set candidates [list]
  set held 0
  foreach name $names {
    set inst [sta::find_instance $name]
    if {$inst == "NULL"} {
      error "threshold recovery: no instance $name"
    }
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      incr held
      continue
    }
    lappend candidates $inst
  }
  puts "threshold recovery: [llength $candidates] candidates, $held held by earlier steps"
  set regular [get_lib_cells */*_ASAP7_75t_R]
  unset_dont_use $regular

  # Ends that start under the margin keep their own slack, and every other end keeps the margin.
  # Under the fix-site reserve the worst end can start far below zero, so one floor for all
  # would let the rest of the design fall to it. Swaps anywhere move the tree's arrivals and the
  # mean arrival that the port budgets count from by a few tenths of a ps, which no cell on the
  # path explains, so an end under the margin may give up to 0.5 ps.
  set drift_ps 0.5
  set floors [dict create]
  foreach end [recovery_ends $margin_ps] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $floors $name] || $slack < [dict get $floors $name]} {
      dict set floors $name $slack
    }
  }

  # Port paths keep a margin of their own. The port budgets count from a reference register that
  # this session picks for itself, and sign-off read scan_in[13] to ingress 1.4 ps under 10 ps
  # where this session had kept 10 ps after the swap of its hold buffers.
  set port_floors [dict create]
  foreach end [recovery_ends $port_margin_ps 1] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $port_floors $name] || $slack < [dict get $port_floors $name]} {
      dict set port_floors $name $slack
    }
  }
  puts "threshold recovery: [dict size $floors] ends start under $margin_ps ps and keep their slack"
  set swapped [dict create]
  set kept [dict create]
  foreach band $bands_ps {
    set batch [dict create]
    foreach inst $candidates {
      set name [get_full_name $inst]
      if {[dict exists $swapped $name] || [dict exists $kept $name]} {
        continue
      }
      if {[instance_slack $inst] >= $margin_ps + $band} {
        dict set batch $name [flavour_cell $inst L]
        replace_cell $inst [flavour_cell $inst R]
      }
    }

    # Cells of this band on the paths under the floor go back, until none is left. A path can
    # also slow down through a swapped load on one of its nets, such as a flop on the leaf that
    # clocks its ends, so the loads of every net along it count as well.
    set reverted 0
    while {1} {
      set ends [lmap end [recovery_ends $margin_ps] {
        set name [get_full_name [get_property $end endpoint]]
        set end_floor [expr {[dict exists $floors $name] ? [dict get $floors $name] - $drift_ps : $margin_ps}]
        expr {[get_property $end slack] < $end_floor ? $end : [continue]}
      }]
      foreach end [recovery_ends $port_margin_ps 1] {
        set name [get_full_name [get_property $end endpoint]]
        set end_floor [expr {[dict exists $port_floors $name] ? [dict get $port_floors $name] - $drift_ps : $port_margin_ps}]
        if {[get_property $end slack] < $end_floor} {
          lappend ends $end
        }
      }
      if {[llength $ends] == 0} {
        break
      }
      set found 0
      foreach end $ends {
        foreach name [path_neighbours $end] {
          if {[dict exists $batch $name]} {
            replace_cell [sta::find_instance $name] [dict get $batch $name]
            dict unset batch $name
            dict set kept $name 1
            incr found
          }
        }
      }
      # a path that slowed with none of the band's cells near it sends the whole band back
      if {$found == 0 && [dict size $batch] == 0} {
        error "threshold recovery: [llength $ends] paths under their floor after the band at $band ps went back"
      }
      if {$found == 0} {
        set first [lindex $ends 0]
        puts [format "threshold recovery: %d paths under their floor hold no cell of the band at %s ps, which goes back whole\
          (%s at %.2f ps)" [llength $ends] $band [get_full_name [get_property $first endpoint]] [get_property $first slack]]
        dict for {name cell} $batch {
          replace_cell [sta::find_instance $name] $cell
          dict set kept $name 1
          incr found
        }
        set batch [dict create]
      }
      incr reverted $found
    }
    dict for {name cell} $batch {
      dict set swapped $name 1
    }
    puts [format "threshold recovery: band %4.0f ps, %5d cells to RVT, %4d back, worst setup slack %.1f ps" \
      $band [dict size $batch] $reverted [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
  set_dont_use $regular
  puts "threshold recovery: [dict size $swapped] of [llength $candidates] cells at RVT"
  return [dict keys $swapped]
}
