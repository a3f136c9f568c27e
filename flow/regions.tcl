proc register_unit {name} {
  set lane {^lane_path\\?\[(\d+)\\?\]\.}
  if {[regexp "${lane}cordic\\." $name -> index]} {
    return cordic_$index
  }
  if {[regexp "${lane}split\\." $name]} {
    return split
  }
  if {[regexp "${lane}(main|peak)_phase_sum\\." $name]} {
    return phase_sum
  }
  if {[regexp {^ingress\.} $name]} {
    return ingress
  }
  if {[regexp {^peak_phase_line\.} $name] || [regexp {^egress\..*pm_peak} $name]} {
    return peak_phase
  }
  if {[regexp {^(main_amp_line|peak_amp_line)\.} $name] || [regexp {^egress\..*(am_main|am_peak|amp_shown)} $name]} {
    return amplitude
  }
  if {[regexp {^egress\..*(pm_main|phase_1[678]|phase_flags)} $name]} {
    return main_phase
  }
  return ""
}

# registers by name, then the logic in front of them back to the previous registers;
# logic that feeds two units stays free
proc assign_units {} {
  set block [ord::get_db_block]
  set units [dict create]
  set queue [list]
  foreach inst [$block getInsts] {
    set unit [register_unit [$inst getName]]
    if {$unit != ""} {
      dict set units $inst $unit
      lappend queue $inst
    }
  }
  set head 0
  while {$head < [llength $queue]} {
    set inst [lindex $queue $head]
    incr head
    set unit [dict get $units $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      foreach source [[$iterm getNet] getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set driver [$source getInst]
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]} {
          continue
        }
        if {[register_unit [$driver getName]] != ""} {
          continue
        }
        if {![dict exists $units $driver]} {
          dict set units $driver $unit
          lappend queue $driver
        } elseif {[dict get $units $driver] != $unit && [dict get $units $driver] != "shared"} {
          dict set units $driver shared
          lappend queue $driver
        }
      }
    }
  }
  return $units
}

proc make_region {name boxes members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set box_width [expr {double([$die xMax]) / $dbu}]
set box_height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {$box_width * (1.0 - $notch_fraction)}]
set notch_y [expr {$box_height * (1.0 - $notch_fraction)}]
set margin $core_margin
set table_top 0.0
set row_end 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set table_top [expr {max($table_top, double([[$inst getBBox] yMax]) / $dbu + [lindex $macro_halo 1])}]
    set row_end [expr {max($row_end, double([[$inst getBBox] xMax]) / $dbu + [lindex $macro_halo 0])}]
  }
}

set units [assign_units]
set members [dict create]
set areas [dict create]
dict for {inst unit} $units {
  if {$unit == "shared"} {
    continue
  }
  dict lappend members $unit $inst
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
}

# the placer keeps every other cell out of a region, so each region is sized from the
# area of its unit, and the regions are removed after the first placement
proc span {unit depth} {
  global areas region_density
  return [expr {[dict get $areas $unit] / $region_density / $depth}]
}

# northwest arm: input registers on the west edge, CORDIC lanes running east with lane 0
# on top, the split at the inner corner, and the peaking phase line along the notch
set arm_bottom $notch_y
set arm_top [expr {$box_height - $margin}]
set arm_east [expr {$notch_x - $margin}]
set ingress_east [expr {$margin + [span ingress [expr {$arm_top - $arm_bottom}]]}]
make_region ingress [list [list $margin $arm_bottom $ingress_east $arm_top]] [dict get $members ingress]

set split_size [expr {sqrt([dict get $areas split] / $region_density)}]
set split_west [expr {$arm_east - $split_size}]
set split_top [expr {$arm_bottom + $split_size / 2}]
make_region split [list [list $split_west [expr {$arm_bottom - $split_size / 2}] $arm_east $split_top]] [dict get $members split]

set peak_west [expr {$arm_east - [span peak_phase [expr {$arm_top - $split_top}]]}]
make_region peak_phase [list [list $peak_west $split_top $arm_east $arm_top]] [dict get $members peak_phase]

set lane_height [expr {($arm_top - $arm_bottom) / 4}]
set lane_limit [expr {min($split_west, $peak_west)}]
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$arm_top - $lane * $lane_height}]
  set east [expr {min($ingress_east + [span cordic_$lane $lane_height], $lane_limit)}]
  make_region cordic_$lane [list [list $ingress_east [expr {$top - $lane_height}] $east $top]] [dict get $members cordic_$lane]
}

# band above the table row: phase sums west of the split, main phase outputs under the notch
set band_bottom $table_top
set band_top [expr {$notch_y - $split_size / 2}]
set sum_west [expr {$split_west - [span phase_sum [expr {$band_top - $band_bottom}]]}]
make_region phase_sum [list [list $sum_west $band_bottom $split_west $band_top]] [dict get $members phase_sum]

# main phase outputs in a strip along the notch's south edge, where their pins are
set main_height [expr {[dict get $areas main_phase] / $region_density / ($row_end - $notch_x)}]
set column_top [expr {$notch_y - $margin}]
set main_bottom [expr {$column_top - $main_height}]
make_region main_phase [list [list $notch_x $main_bottom $row_end $column_top]] [dict get $members main_phase]

# east column: amplitude lines and output registers, spilling into the band below the main
# phase strip as far west as the notch. At ALIGN_DEPTH 64 the spill reaches the notch, and the
# region is then filled above the region density.
set column_west $row_end
set column_bottom $margin
set column_room [expr {($box_width - $margin - $column_west) * ($column_top - $column_bottom)}]
set spill_height [expr {$main_bottom - $band_bottom}]
set spill [expr {max(0.0, [dict get $areas amplitude] / $region_density - $column_room) / $spill_height}]
set spill [expr {min($spill, $column_west - $notch_x)}]
set amplitude_boxes [list [list $column_west $column_bottom [expr {$box_width - $margin}] $column_top]]
if {$spill > 0} {
  lappend amplitude_boxes [list [expr {$column_west - $spill}] $band_bottom $column_west $main_bottom]
}
set amplitude_density [expr {[dict get $areas amplitude] / ($column_room + $spill * $spill_height)}]
if {$amplitude_density > $region_density_limit} {
  error [format "regions: the amplitude unit needs %.0f%% of its region, over the %.0f%% allowed" \
    [expr {100 * $amplitude_density}] [expr {100 * $region_density_limit}]]
}
make_region amplitude $amplitude_boxes [dict get $members amplitude]

# a unit larger than its place would make regions overlap
set placed [list]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach other $placed {
      lassign $other name x1 y1 x2 y2
      if {min([$box xMax], $x2) > max([$box xMin], $x1) && min([$box yMax], $y2) > max([$box yMin], $y1)} {
        error "regions: [$region getName] overlaps $name"
      }
    }
    lappend placed [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  puts [format "regions: %-12s %4d cells %7.1f um2 from (%.1f, %.1f)" [$region getName] \
    [llength [dict get $members [$region getName]]] [dict get $areas [$region getName]] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
