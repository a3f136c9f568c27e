proc bus_ports {name width} {
  set ports [list]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

# spreads ports evenly along an edge on the tracks of the pin layer; side names the way
# from the edge into the L, which for the inner edges of the notch is south and west
proc place_edge_pins {ports layer side position from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set length [expr {double([$tech_layer getArea]) / ($dbu * $dbu) / $width}]
  set length [expr {max($length, 2 * $width)}]
  if {$side == "east" || $side == "west"} {
    lassign [$grid getGridPatternY 0] origin count pitch
    set size [list $length $width]
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
    set size [list $width $length]
  }
  set origin [expr {double($origin) / $dbu}]
  set pitch [expr {double($pitch) / $dbu}]
  set inward [dict get {east 1 west -1 north 1 south -1} $side]
  set across [expr {$position + $inward * $length / 2}]
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    if {$side == "east" || $side == "west"} {
      place_pin -pin_name $port -layer $layer -location [list $across $along] -pin_size $size
    } else {
      place_pin -pin_name $port -layer $layer -location [list $along $across] -pin_size $size
    }
    incr index
  }
}

set table_top [expr {double([[[ord::get_db] findMaster $sram_master] getHeight]) / $dbu + [lindex $macro_halo 1]}]
set middle [expr {$box_height / 2}]

# west edge: clock at the middle, baseband above it, status and scan between it and the table row
place_edge_pins clk $pin_layer_vertical_edge east 0 [expr {$middle - 0.5}] [expr {$middle + 0.5}]
set upper [concat rst_n bb_cfg bb_valid [lreverse [bus_ports bb_data 128]]]
place_edge_pins $upper $pin_layer_vertical_edge east 0 [expr {$middle + $pin_corner_margin}] [expr {$box_height - $pin_corner_margin}]
set lower [concat st_valid [bus_ports st_data 32] [bus_ports scan_out 16] [bus_ports scan_in 16] scan_en]
place_edge_pins $lower $pin_layer_vertical_edge east 0 [expr {$table_top + $pin_corner_margin}] [expr {$middle - $pin_corner_margin}]

# east edge below the notch: main amplitude above peaking
set quarter [expr {$notch_y / 2}]
place_edge_pins [bus_ports am_peak_code 48] $pin_layer_vertical_edge west $box_width $pin_corner_margin [expr {$quarter - $pin_corner_margin / 2}]
place_edge_pins [bus_ports am_main_code 48] $pin_layer_vertical_edge west $box_width [expr {$quarter + $pin_corner_margin / 2}] [expr {$notch_y - $pin_corner_margin}]

# inner edges of the notch: main phase on the south edge, peaking phase on the west edge
place_edge_pins [bus_ports pm_main_code 48] $pin_layer_horizontal_edge south $notch_y [expr {$notch_x + $pin_corner_margin}] [expr {$box_width - $pin_corner_margin}]
place_edge_pins [bus_ports pm_peak_code 48] $pin_layer_vertical_edge west $notch_x [expr {$notch_y + $pin_corner_margin}] [expr {$box_height - $pin_corner_margin}]
