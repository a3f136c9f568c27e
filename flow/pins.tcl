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

# every rectangle of rects less the holes
proc subtract_rects {rects holes} {
  foreach hole $holes {
    lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
    set pieces [list]
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$hole_x1 >= $x2 || $hole_x2 <= $x1 || $hole_y1 >= $y2 || $hole_y2 <= $y1} {
        lappend pieces $rect
        continue
      }
      set low [expr {max($y1, $hole_y1)}]
      set high [expr {min($y2, $hole_y2)}]
      if {$hole_y1 > $y1} { lappend pieces [list $x1 $y1 $x2 $hole_y1] }
      if {$hole_y2 < $y2} { lappend pieces [list $x1 $hole_y2 $x2 $y2] }
      if {$hole_x1 > $x1} { lappend pieces [list $x1 $low $hole_x1 $high] }
      if {$hole_x2 < $x2} { lappend pieces [list $hole_x2 $low $x2 $high] }
    }
    set rects $pieces
  }
  return $rects
}

# the floorplan covers the notch with a system obstruction on every layer, which the router
# treats as wide metal. A pin on an inner edge touches it and would need the layer's wide
# spacing (72 nm on M4 and M5), so the obstruction is opened by that spacing around each such
# pin. The pieces stay system obstructions, which the DEF and the abstract leave out.
proc clear_notch_around_pins {} {
  set block [ord::get_db_block]
  set cleared [list]
  foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved]} {
      continue
    }
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    set space [$layer getSpacing [expr {min([$box getDX], [$box getDY])}] 0]
    set holes [list]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          if {[[$pin_box getTechLayer] getName] != [$layer getName]} {
            continue
          }
          set x1 [expr {[$pin_box xMin] - $space}]
          set y1 [expr {[$pin_box yMin] - $space}]
          set x2 [expr {[$pin_box xMax] + $space}]
          set y2 [expr {[$pin_box yMax] + $space}]
          if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
            lappend holes [list $x1 $y1 $x2 $y2]
            lappend cleared [$bterm getName]
          }
        }
      }
    }
    if {[llength $holes] == 0} {
      continue
    }
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
    foreach rect [subtract_rects [list $notch] $holes] {
      [odb::dbObstruction_create $block $layer {*}$rect] setIsSystemReserved 1
    }
    puts "pins: notch obstruction on [$layer getName] opened by $space dbu around [llength $holes] pins"
  }
  return $cleared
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
set main_phase [bus_ports pm_main_code 48]
set peak_phase [bus_ports pm_peak_code 48]
place_edge_pins $main_phase $pin_layer_horizontal_edge south $notch_y [expr {$notch_x + $pin_corner_margin}] [expr {$box_width - $pin_corner_margin}]
place_edge_pins $peak_phase $pin_layer_vertical_edge west $notch_x [expr {$notch_y + $pin_corner_margin}] [expr {$box_height - $pin_corner_margin}]

set cleared [clear_notch_around_pins]
foreach port [concat $main_phase $peak_phase] {
  if {$port ni $cleared} {
    error "pins: $port has no opening in the notch obstruction"
  }
}
