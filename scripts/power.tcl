source [file join [file dirname [info script]] .. flow config.tcl]

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set workload $::env(POWER_WORKLOAD)

# typical corner of every flavour that the flow maps to
foreach flavour $lib_flavours {
  set vt [string map {L LVT SL SLVT R RVT} $flavour]
  foreach part {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $part $vt]
  }
}
read_liberty $lib_dir/$sram_master.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $lef_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef

# design, from a placed DEF or from a netlist
if {[info exists ::env(POWER_DEF)] && $::env(POWER_DEF) != ""} {
  read_def $::env(POWER_DEF)
  set origin "placed DEF $::env(POWER_DEF)"
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $design
  set origin "netlist $::env(POWER_NETLIST)"
}

read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) != ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_SPEF)
  set wires "SPEF $::env(POWER_SPEF)"
} elseif {[info exists ::env(POWER_DEF)] && $::env(POWER_DEF) != ""} {
  estimate_parasitics -placement
  set wires "placement estimate"
} else {
  set wires "none, pin loads only"
}

# activity of the sustained window alone
lassign $::env(POWER_WINDOW_PS) begin_ps end_ps
read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $begin_ps -end_time $end_ps $::env(POWER_VCD)

# pins left to the default activity would make the figure a guess
with_output_to_variable annotation report_activity_annotation
if {![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "no count of unannotated pins"
}
set annotated 0
foreach {line count} [regexp -all -inline -line {^\s*\w+\s+(\d+)\s*$} $annotation] {
  incr annotated $count
}
set annotated [expr {$annotated - $unannotated}]
puts "activity from the dump on $annotated pins, $unannotated pins without"
if {$annotated == 0 || $unannotated > 0.05 * ($annotated + $unannotated)} {
  error "the dump gives activity to $annotated pins and misses $unannotated, check POWER_SCOPE"
}

report_power -digits 6
report_power -digits 9 -format json > $::env(POWER_JSON)

puts "power $workload: $origin, wires $wires, window $begin_ps ps to $end_ps ps"
