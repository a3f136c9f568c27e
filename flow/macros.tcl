# table row along the south edge: peaking pairs from the west edge, then main pairs
set row [list]
foreach branch {peak main} {
  set tables [list]
  set pattern [format {^lane_path\[(\d+)\]\.%s_table\.} $branch]
  foreach cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    set name [get_full_name $cell]
    if {[regexp $pattern $name -> lane]} {
      lappend tables [list $lane $name]
    }
  }
  if {[llength $tables] != 4} {
    error "macros: found [llength $tables] $branch tables, expected 4"
  }
  foreach table [lsort -integer -index 0 $tables] {
    lappend row [lindex $table 1]
  }
}

# the macro pins sit on its west edge, so the first of each pair is mirrored to face the channel
set master [[ord::get_db] findMaster $sram_master]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set pair_pitch [expr {2 * $macro_width + $table_channel}]
set west $core_margin
set index 0
foreach name $row {
  set pair [expr {$index / 2}]
  if {$index % 2 == 0} {
    set x [expr {$west + $pair * $pair_pitch}]
    set orientation MY
  } else {
    set x [expr {$west + $pair * $pair_pitch + $macro_width + $table_channel}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $core_margin] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

set column_width [expr {$box_width - $core_margin - 4 * $pair_pitch}]
puts [format "macros: table row %.2f um long, east column %.2f um wide" [expr {4 * $pair_pitch}] $column_width]
