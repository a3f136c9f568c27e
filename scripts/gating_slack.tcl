source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set sdc_file $::env(TIMING_SDC)
set netlist $::env(TIMING_NETLIST)
set spef $::env(TIMING_SPEF)
set lib_dir $platform_dir/lib/NLDM

foreach file [list $sdc_file $netlist $spef] {
  if {![file isfile $file]} {
    error "timing: input $file is missing"
  }
}

# libraries of this corner
foreach flavour $lib_flavours {
  set vt [string map {L LVT SL SLVT R RVT} $flavour]
  foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $part $vt $corner]
  }
}
# the SRAM has a typical view only, which the SDC derates
read_liberty $lib_dir/$sram_master.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $lef_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef

read_verilog $netlist
link_design $design

set unmapped 0
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] in {NULL ""} && [llength [get_pins -of_objects $inst]] > 0} {
    incr unmapped
  }
}
if {$unmapped > 0} {
  error "timing: $unmapped instances with pins have no Liberty at $corner"
}

read_spef $spef
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]

# slack and arrival properties come in the library's unit, which must be ps
with_output_to_variable units report_units
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
  error "timing: the time unit is not 1ps:\n$units"
}

# clock-gating slack: the setup check at the enable pin of every clock gate whose instance
# name matches one of the patterns, worst first per pattern
if {![info exists ::env(GATING_PATTERNS)] || $::env(GATING_PATTERNS) == ""} {
  error "gating: GATING_PATTERNS names no gates"
}
set result [open $::env(TIMING_RESULT) w]
puts $result "pattern\tgates\tworst_ps\tgate"
foreach pattern $::env(GATING_PATTERNS) {
  set gates [get_cells -hierarchical $pattern -filter "ref_name =~ ICG*"]
  if {[llength $gates] == 0} {
    error "gating: no clock gate matches $pattern"
  }
  set worst 1e30
  set worst_gate ""
  foreach gate $gates {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      error "gating: no setup check at [get_full_name $pin]"
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_gate [get_full_name $gate]
    }
  }
  puts $result [format "%s\t%d\t%.1f\t%s" $pattern [llength $gates] $worst $worst_gate]
  puts [format "gating: %-50s %3d gates, worst %.1f ps at %s" $pattern [llength $gates] $worst $worst_gate]
}
close $result
