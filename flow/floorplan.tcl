source [file join [file dirname [info script]] setup.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $lef_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_verilog $::env(NETLIST)
link_design $design

# core size from the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

# the L is the box less its northeast notch, so the box is the core over 1 - f^2
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set box_area [expr {$core_area / (1.0 - $notch_fraction * $notch_fraction)}]
set box_height [expr {sqrt($box_area / $box_aspect)}]
set height_step [expr {2 * $row_height}]
set width_step [expr {2 * $site_width}]
set box_height [expr {round($box_height / $height_step) * $height_step}]
set box_width [expr {round($box_height * $box_aspect / $width_step) * $width_step}]

# the outline was fixed at RTL freeze, and a later netlist changes only the utilization
if {[info exists frozen_box]} {
  puts [format "floorplan: box %.3f x %.3f um from the netlist, frozen at %s um" $box_width $box_height [join $frozen_box { x }]]
  lassign $frozen_box box_width box_height
}
set notch_x [expr {$box_width * (1.0 - $notch_fraction)}]
set notch_y [expr {$box_height * (1.0 - $notch_fraction)}]
set outline [list 0 0 $box_width 0 $box_width $notch_y $notch_x $notch_y $notch_x $box_height 0 $box_height]

# the core keeps a margin inside the die, so that no rail ends on the die edge
set margin $core_margin
set core [list $margin $margin [expr {$box_width - $margin}] $margin [expr {$box_width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$box_height - $margin}] \
  $margin [expr {$box_height - $margin}]]
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set l_area [expr {$box_width * $box_height - ($box_width - $notch_x) * ($box_height - $notch_y)}]
set notch_width [expr {$box_width - $notch_x}]
set notch_height [expr {$box_height - $notch_y}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, L %.1f um2, box %.3f x %.3f um, notch %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $l_area $box_width $box_height $notch_width $notch_height [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

source [file join [file dirname [info script]] macros.tcl]
check_macros

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]
check_supply_pins

write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
