source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $::env(PNR_HOOKS)
set_thread_count $thread_count

# corners
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach flavour $lib_flavours {
    set vt [string map {L LVT SL SLVT R RVT} $flavour]
    foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $part $vt $corner]
    }
  }
  # the SRAM has a typical view only, so every corner reads it and the SDC derates it
  read_liberty -corner $corner $platform_dir/lib/NLDM/$sram_master.lib
}

proc read_constraints {} {
  global platform_dir dont_use_cells signal_layers clock_layers
  read_checked_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# the delay cells, which the kit's pattern bars, serve hold repair alone
proc repair_hold {margin} {
  global hold_cells
  set cells [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}
