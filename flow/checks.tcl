# runs a command and returns what it printed; the log still shows it
proc captured {command} {
  utl::teeStringBegin
  set fault [catch {uplevel 1 $command} message options]
  set text [utl::teeStringEnd]
  if {$fault} {
    return -options $options $message
  }
  return $text
}

proc report_findings {stage findings} {
  if {[llength $findings] == 0} {
    return
  }
  foreach finding [lrange $findings 0 19] {
    puts "$stage: $finding"
  }
  if {[llength $findings] > 20} {
    puts "$stage: ... and [expr {[llength $findings] - 20}] more"
  }
  error "$stage: [llength $findings] finding(s), first: [lindex $findings 0]"
}

# a constraint that matches nothing is only a warning of read_sdc, so it is made an error here
proc read_checked_sdc {file} {
  set text [captured [list read_sdc $file]]
  set findings [lsearch -all -inline -regexp [split $text "\n"] {^\[WARNING [A-Z]+-[0-9]+\].*not found}]
  report_findings "constraints $file" $findings
}

proc check_constraints {} {
  set text [captured check_setup]
  set findings [lsearch -all -inline -regexp [split $text "\n"] {\S}]
  if {[llength $findings] > 0} {
    check_setup -verbose > $::env(RESULTS)/check_setup.rpt
    lappend findings "pins and ports in $::env(RESULTS)/check_setup.rpt"
  }
  report_findings check_setup $findings
}

proc inside_polygon {x y points} {
  set inside 0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + double($x2 - $x1) * ($y - $y1) / ($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# the box is cut along every edge of the polygon and each piece is tested at its centre
proc box_inside_polygon {box points} {
  set xs [list [$box xMin] [$box xMax]]
  set ys [list [$box yMin] [$box yMax]]
  foreach point $points {
    lassign $point x y
    if {$x > [$box xMin] && $x < [$box xMax]} {
      lappend xs $x
    }
    if {$y > [$box yMin] && $y < [$box yMax]} {
      lappend ys $y
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set x [expr {([lindex $xs [expr {$i - 1}]] + [lindex $xs $i]) / 2.0}]
      set y [expr {([lindex $ys [expr {$j - 1}]] + [lindex $ys $j]) / 2.0}]
      if {![inside_polygon $x $y $points]} {
        return 0
      }
    }
  }
  return 1
}

proc on_track {value patterns} {
  foreach pattern $patterns {
    lassign $pattern origin count step
    set offset [expr {$value - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} {
      return 1
    }
  }
  return 0
}

# a signal pin of a macro must sit on a track of its layer, or the router reaches it off grid;
# supply pins are wide straps that the grid joins
proc pins_off_tracks {inst} {
  set block [ord::get_db_block]
  set findings [list]
  set off [list]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$grid == "NULL"} {
          lappend findings "[$inst getName]/[[$iterm getMTerm] getName] is on [$layer getName], which has no tracks"
          continue
        }
        set box [odb::Rect]
        $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        [$inst getTransform] apply $box
        set patterns [list]
        if {[$layer getDirection] == "HORIZONTAL"} {
          set value [expr {([$box yMin] + [$box yMax]) / 2}]
          for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
            lappend patterns [$grid getGridPatternY $index]
          }
        } else {
          set value [expr {([$box xMin] + [$box xMax]) / 2}]
          for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
            lappend patterns [$grid getGridPatternX $index]
          }
        }
        if {![on_track $value $patterns]} {
          lappend off "[[$iterm getMTerm] getName] on [$layer getName]"
        }
      }
    }
  }
  if {[llength $off] > 0} {
    lappend findings "[llength $off] signal pins of [$inst getName] lie off their tracks, such as [lindex $off 0]"
  }
  return $findings
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [[$block getDieAreaPolygon] getPoints]
  set findings [list]
  set macros [list]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend findings "$name is [$inst getPlacementStatus], not fixed in place"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend findings "$name is placed [$inst getOrient], not R0 or MY"
    }
    lassign [$inst getOrigin] x y
    foreach value [list $x $y [$box xMin] [$box yMin]] {
      if {$value % $grid != 0} {
        lappend findings "$name at ($x, $y) is off the manufacturing grid of $grid"
        break
      }
    }
    foreach finding [pins_off_tracks $inst] {
      lappend findings $finding
    }
    if {![box_inside_polygon $box $die]} {
      lappend findings "$name reaches outside the die"
    }
    foreach other $macros {
      lassign $other other_name other_box
      if {min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
          && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
        lappend findings "$name overlaps $other_name"
      }
    }
    lappend macros [list $name $box]
  }
  if {[llength $macros] == 0} {
    lappend findings "no macro found"
  }
  report_findings macros $findings
  puts "macros: [llength $macros] placed legally"
}

# every supply pin must sit on a supply net of its own kind once global_connect has run
proc check_supply_pins {} {
  set findings [list]
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net == "NULL"} {
        lappend findings "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      } elseif {[$net getSigType] != $kind} {
        lappend findings "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], which is not a $kind net"
      }
    }
  }
  if {$pins == 0} {
    lappend findings "no supply pin found"
  }
  report_findings "supply pins" $findings
  puts "supply pins: $pins connected"
}

# detailed routing starts only from a global route without overflow. The router writes its
# report only where edges are over capacity, so the total of its own table is read as well.
proc global_route_checked {args} {
  set file $::env(RESULTS)/congestion.rpt
  file delete -force $file
  set text [captured [concat global_route $args -congestion_report_file $file -verbose]]
  set findings [congestion_findings $file]
  if {[lsearch $args -end_incremental] < 0} {
    if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical total]} {
      lappend findings "the router printed no congestion table"
    } elseif {$total > 0 && [llength $findings] == 0} {
      lappend findings "the router's table counts $total edges over capacity"
    }
  }
  report_findings "global route overflow" $findings
  puts "global route: no overflow"
}

proc congestion_findings {file} {
  if {![file exists $file]} {
    return [list]
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set findings [list]
  foreach {match usage box} [regexp -all -inline {comment: (capacity:\d+ usage:\d+)[^\n]*\n\s*bbox = ([^\n]*)} $text] {
    lappend findings "$usage at $box"
  }
  if {[llength $findings] == 0 && [string first "violation type" $text] >= 0} {
    lappend findings "unread entries in $file"
  }
  return $findings
}
