source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $lef_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef

# changed nets
set handle [open $::env(FIX_CHANGED_NETS)]
set changed_names [lsearch -all -inline -not -exact [lmap line [split [read $handle] "\n"] {string trim $line}] ""]
close $handle
if {[llength $changed_names] == 0} {
  error "fix route: $::env(FIX_CHANGED_NETS) names no net"
}
set changed [dict create]
foreach name $changed_names {
  dict set changed $name 1
}

proc changed_findings {block names} {
  set findings [list]
  foreach name $names {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      lappend findings "changed net $name is not in the design"
    } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      lappend findings "changed net $name is a special or supply net"
    }
  }
  return $findings
}

proc read_def_cleanly {file} {
  set text [captured [list read_def $file]]
  report_findings "read_def $file" [lsearch -all -inline -regexp [split $text "\n"] {^\[(WARNING|ERROR) }]
}

# violations of a DRC report, one line each
proc drc_markers {file} {
  if {![file exists $file]} {
    error "fix route: the router wrote no violation report $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set markers [list]
  foreach {match type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
    lappend markers "$type; $sources; $box"
  }
  if {[llength $markers] != [regexp -all {violation type:} $text]} {
    error "fix route: cannot read every violation of $file"
  }
  return $markers
}

proc changed_markers {markers changed} {
  set found [list]
  foreach marker $markers {
    foreach source [split [lindex [split $marker ";"] 1] " "] {
      if {[string match net:* $source] && [dict exists $changed [string range $source 4 end]]} {
        lappend found $marker
        break
      }
    }
  }
  return $found
}

# A fixed DEF is read back and checked, and nothing is routed.
if {[info exists ::env(FIX_CHECK_DEF)]} {
  read_def_cleanly $::env(FIX_CHECK_DEF)
  set block [ord::get_db_block]
  report_findings "fix check" [changed_findings $block $changed_names]
  set report $::env(RESULTS)/fix_check_drc.rpt
  file delete -force $report
  drt::check_drc -output_file $report
  set markers [drc_markers $report]
  set findings [changed_markers $markers $changed]
  puts "fix check: $::env(FIX_CHECK_DEF) has [llength $markers] violations, [llength $findings] on the changed nets"
  set faults [check_wiring]
  if {$faults > 0} {
    lappend findings "check_wiring counts $faults faults"
  }
  report_findings "fix check" $findings
  exit
}

read_def_cleanly $::env(FIX_PATCHED_DEF)
set block [ord::get_db_block]
set findings [changed_findings $block $changed_names]
foreach name $changed_names {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    lappend findings "changed net $name still has wires"
  }
}
report_findings "fix route" $findings

# every other net becomes special wiring with exactly its shapes, so that the router sees it as a
# fixed obstacle. Holding wires as FIXED or dont_touch does not stop the router from moving them.
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set held_shapes 0
set unwired [list]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unwired [$net getName]
    }
  } else {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "fix route: $held nets held as special wiring with $held_shapes shapes, [dict size $changed] nets to route"
# such a net would be an open in the released layout, so it is reported and left as it is
foreach name [lrange $unwired 0 19] {
  puts "fix route: held net $name has several pins and no wires"
}

# Reading a DEF makes the die's notch an obstruction, so the ports on the notch edge show
# violations that the released database does not. Only violations that the route adds count.
set report $::env(RESULTS)/fix_route_held_drc.rpt
file delete -force $report
drt::check_drc -output_file $report
set held_markers [drc_markers $report]
puts "fix route: [llength $held_markers] violations in the held layout before the route"

# routing
# The fix stays on the lowest layers that reach, below M6, which carries the table channels'
# mouths near their limit. The held wires block their own tracks, so no layer is derated.
set fix_layers M2-M5
set_routing_layers -signal $fix_layers -clock $clock_layers
lassign [split $fix_layers -] bottom_layer top_layer
global_route_checked
set report $::env(RESULTS)/fix_route_drc.rpt
file delete -force $report
detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
write_def $::env(FIX_SCRATCH_DEF)

# the result
set markers [drc_markers $report]
set added [list]
foreach marker $markers {
  if {$marker ni $held_markers} {
    lappend added $marker
  }
}
set on_changed [changed_markers $markers $changed]
puts "fix route: $report has [llength $markers] violations, [llength $added] added by the route, [llength $on_changed] on the changed nets"
set findings [concat $added $on_changed]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL"} {
    lappend findings "changed net $name was left without wires"
  }
}
report_findings "fix route" $findings
