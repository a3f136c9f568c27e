source [file join [file dirname [info script]] config.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $lef_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(IMAGE_DEF)

# cells and macros without the supply grid; the density heat map needs the GUI, which has no offscreen save
set resolution 0.2
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
