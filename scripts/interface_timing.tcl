source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set sdc_file $::env(TIMING_SDC)
set netlist $::env(TIMING_NETLIST)
set spef $::env(TIMING_SPEF)
set signoff_sdc $::env(TIMING_SIGNOFF_SDC)
set lib_dir $platform_dir/lib/NLDM

foreach file [list $sdc_file $netlist $spef $signoff_sdc] {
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

source [file join [file dirname [info script]] signoff_reference.tcl]
lassign [read_at_signoff_reference $sdc_file $signoff_sdc [file rootname $::env(TIMING_RESULT)]_constraints.sdc] \
  reference reference_late reference_early

# slack and arrival properties come in the library's unit, which must be ps
with_output_to_variable units report_units
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
  error "timing: the time unit is not 1ps:\n$units"
}

# interfaces
set interfaces {
  bb_in    from {bb_valid bb_cfg bb_data[*]}
  scan_in  from {scan_in[*]}
  reset    from {rst_n}
  st_out   to   {st_valid st_data[*]}
  am_out   to   {am_main_code[*] am_peak_code[*]}
  pm_out   to   {pm_main_code[*] pm_peak_code[*]}
  scan_out to   {scan_out[*]}
}
set port_class [dict create]
foreach {name side patterns} $interfaces {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "timing: no ports match $patterns"
  }
  group_path -name $name -$side $ports
  foreach port $ports {
    dict set port_class [get_full_name $port] $name
  }
}

proc path_class {path_end} {
  foreach key {startpoint endpoint} {
    set pin [get_property $path_end $key]
    if {[get_property $pin is_port]} {
      set name [get_full_name $pin]
      if {![dict exists $::port_class $name]} {
        error "timing: port $name belongs to no interface"
      }
      return [dict get $::port_class $name]
    }
  }
  return reg2reg
}

set records [list]
proc record {args} {
  lappend ::records [join $args "\t"]
}
record session $mode $corner $netlist $spef $sdc_file
record reference $reference [format %.2f $reference_late] [format %.2f $reference_early]

proc path_fields {check path_end} {
  set slack [get_property $path_end slack]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  if {![string is double -strict $slack]} {
    error "timing: $check slack '$slack' at $endpoint"
  }
  return [list [path_class $path_end] [format %.2f $slack] [get_full_name [get_property $path_end startpoint]] $endpoint]
}

# worst paths of every group, one per endpoint
foreach {check delay} {setup max hold min} {
  set path_ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  if {[llength $path_ends] == 0} {
    error "timing: no $check paths"
  }
  foreach path_end $path_ends {
    record path $check {*}[path_fields $check $path_end]
  }
}

# worst hold at a data pin
# SI is left out because its hold arc without a condition is checked even with scan_en held low
set async_pins [dict create]
foreach pin [all_registers -edge_triggered -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
set hold_pins [list]
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] ni {SI SE} && ![dict exists $async_pins [get_full_name $pin]]} {
    lappend hold_pins $pin
  }
}
if {[llength $hold_pins] == 0} {
  error "timing: no register data pins apart from SI and SE"
}
set path_ends [find_timing_paths -path_delay min -to $hold_pins -group_path_count 1 -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $path_ends] == 0} {
  error "timing: no hold path ends at a register data pin"
}
record data_hold {*}[path_fields hold [lindex $path_ends 0]]

# worst slack at each port bit, with the other end of its path
foreach {side far ports} [list from endpoint [all_inputs] to startpoint [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in {clk scan_en}} {
      continue
    }
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path_end [find_timing_paths -$side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {$worst == "" || [get_property $path_end slack] < [get_property $worst slack]} {
          set worst $path_end
        }
      }
      if {$worst != ""} {
        record port $check $name [format %.2f [get_property $worst slack]] [get_full_name [get_property $worst $far]]
      }
    }
  }
}

# clock arrival midway between early and late, as the port budgets count it
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "timing: no rising clock arrival at [get_full_name $pin] ($early, $late)"
    }
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_clock_pin {inst} {
  return [lindex [get_pins -of_objects $inst -filter "is_register_clock == 1"] 0]
}

# the SRAM clocks run ahead of the flops on purpose, so they stay out of the insertion delay
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] != $sram_master} {
    dict set arrivals [get_full_name $pin] [arrival $pin]
  }
}
if {[dict size $arrivals] == 0} {
  error "timing: no register clock pins"
}

# port registers take a data input or drive an output
set data_inputs [list]
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk rst_n scan_en}} {
    lappend data_inputs $port
  }
}
set data_pins [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  if {[dict exists $data_pins [get_full_name $pin]]} {
    dict set port_registers [get_full_name [register_clock_pin [get_cells -of_objects $pin]]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port]} {
    set clock_pin [register_clock_pin [get_cells -of_objects $pin]]
    if {$clock_pin != ""} {
      dict set port_registers [get_full_name $clock_pin] 1
    }
  }
}
if {[dict size $port_registers] == 0} {
  error "timing: no port registers"
}

foreach {group names} [list registers [dict keys $arrivals] port_registers [dict keys $port_registers]] {
  set times [lmap name $names {dict get $arrivals $name}]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  record latency $group [llength $times] [format %.2f [tcl::mathfunc::min {*}$times]] [format %.2f $mean] \
    [format %.2f [tcl::mathfunc::max {*}$times]]
  if {$group == "port_registers"} {
    set port_mean $mean
  }
}
set spread 0.0
set spread_pin ""
foreach name [dict keys $port_registers] {
  set offset [expr {abs([dict get $arrivals $name] - $port_mean)}]
  if {$offset >= $spread} {
    set spread $offset
    set spread_pin $name
  }
}
record spread [format %.2f $spread] $spread_pin

# leakage of this corner; activity plays no part in it
report_power -digits 9 -format json > $::env(TIMING_POWER_JSON)
record power $::env(TIMING_POWER_JSON)

record done $mode $corner
set channel [open $::env(TIMING_RESULT) w]
puts $channel [join $records "\n"]
close $channel
puts "timing $mode $corner: [llength $records] records in $::env(TIMING_RESULT)"
