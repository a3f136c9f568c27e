source [file join [file dirname [info script]] config.tcl]

read_db $::env(ABSTRACT_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

# the writer blocks every layer over the bounding box; the L takes its place in the
# obstructions and as overlap geometry, so that a parent can place a macro in the notch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set points [[$block getDieAreaPolygon] getPoints]
set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
if {[llength $xs] != 3 || [llength $ys] != 3} {
  error "abstract: the die is not an L"
}
lassign [lmap value $xs {expr {double($value) / $dbu}}] west notch_x east
lassign [lmap value $ys {expr {double($value) / $dbu}}] south notch_y north
set l_rects [format "      RECT %.3f %.3f %.3f %.3f ;\n      RECT %.3f %.3f %.3f %.3f ;\n" \
  $west $south $east $notch_y $west $notch_y $notch_x $north]

set file [open $::env(ABSTRACT_LEF)]
set text [read $file]
close $file
# the parent's grid crosses the macro on Pad and lands on the M9 supply pins through V9,
# so the layers above M9 carry no obstruction
set open_layers {V9 Pad}
set count 0
set lines [list]
set layer ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $open_layers} {
    continue
  } elseif {[regexp {^\s*(RECT|POLYGON)\s} $line] && $layer in $open_layers} {
    continue
  } elseif {[regexp {^\s*END\b} $line]} {
    set layer ""
  }
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]
      && abs($x1 - $west) < 1e-6 && abs($y1 - $south) < 1e-6 && abs($x2 - $east) < 1e-6 && abs($y2 - $north) < 1e-6} {
    lappend lines [string trimright $l_rects "\n"]
    incr count
  } elseif {[regexp {^  OBS\s*$} $line]} {
    lappend lines $line "    LAYER OVERLAP ;" [string trimright $l_rects "\n"]
  } else {
    lappend lines $line
  }
}
if {$count == 0} {
  error "abstract: no obstruction over the bounding box was found to replace"
}
set file [open $::env(ABSTRACT_LEF) w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "abstract: $count obstructions cut to the L, overlap geometry added"
