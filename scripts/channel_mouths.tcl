source [file join [file dirname [info script]] .. flow config.tcl]

read_db $::env(MOUTH_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid == "NULL"} {
  error "channel mouths: $::env(MOUTH_DB) holds no global route"
}

set out [open $::env(MOUTH_MAP) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $out "x [$grid getGridX]"
puts $out "y [$grid getGridY]"
puts $out "halo [expr {round([lindex $macro_halo 0] * [$block getDbUnitsPerMicron])}] [expr {round([lindex $macro_halo 1] * [$block getDbUnitsPerMicron])}]"
dict for {layer adjustment} $route_layer_adjustments {
  puts $out "adjustment $layer $adjustment"
}

# each SRAM and its signal pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    puts $out "pin [$inst getName] [$mterm getName] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]"
  }
}

# capacity and usage as the router saved them; usage counts the tracks it withholds
lassign [split $signal_layers -] bottom top
set first [[$tech findLayer $bottom] getRoutingLevel]
set last [[$tech findLayer $top] getRoutingLevel]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
for {set level $first} {$level <= $last} {incr level} {
  set layer [$tech findRoutingLayer $level]
  puts $out "layer [$layer getName] [string tolower [$layer getDirection]]"
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      if {$capacity > 0 || $usage > 0} {
        puts $out "g [$layer getName] $i $j $capacity $usage"
      }
    }
  }
}
close $out

write_guides $::env(MOUTH_GUIDES)
