source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]

set mode $::env(RESET_MODE)
set corner $::env(RESET_CORNER)
set sdc_file $::env(RESET_SDC)
set netlist $::env(RESET_NETLIST)
set spef $::env(RESET_SPEF)
set signoff_sdc $::env(RESET_SIGNOFF_SDC)
set result $::env(RESET_RESULT)
set lib_dir $platform_dir/lib/NLDM

foreach file [list $sdc_file $netlist $spef $signoff_sdc] {
  if {![file isfile $file]} {
    error "reset: input $file is missing"
  }
}

# The timer leaves the preset and clear arcs of a register out unless this is set, and the
# assertion of rst_n reaches the rest of the design only through those of the synchronizer.
set arcs $::env(RESET_ARCS)
if {$arcs ni {0 1}} {
  error "reset: RESET_ARCS is '$arcs', not 0 or 1"
}
set ::sta_preset_clear_arcs_enabled $arcs

# libraries of this corner
# The kit's clock gates give the fall arc from CLK to GCLK the condition ENA + !ENA * SE, which
# stops every rising edge behind a gate once scan_en holds SE at 1. The sequential libraries are
# read from a copy without the condition, so that shift mode times the registers behind gates.
set work [file rootname $result]_libraries
file mkdir $work
foreach flavour $lib_flavours {
  set vt [string map {L LVT SL SLVT R RVT} $flavour]
  foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set library $lib_dir/asap7sc7p5t_[format $part $vt $corner]
    if {[string match SEQ_* $part]} {
      set handle [open $library]
      set text [read $handle]
      close $handle
      if {[regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text] == 0} {
        error "reset: $library has no clock gate arc with the condition on SE"
      }
      set library $work/[file tail $library]
      set handle [open $library w]
      puts -nonewline $handle $text
      close $handle
    }
    read_liberty $library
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
read_spef $spef
set ::clock_tree_built 1

source [file join [file dirname [info script]] signoff_reference.tcl]
lassign [read_at_signoff_reference $sdc_file $signoff_sdc [file rootname $result]_constraints.sdc] \
  reference reference_late reference_early

with_output_to_variable units report_units
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
  error "reset: the time unit is not 1ps:\n$units"
}

set records [list]
proc record {args} {
  lappend ::records [join $args "\t"]
}
record session $mode $corner $netlist $spef $sdc_file $arcs
record reference $reference [format %.2f $reference_late] [format %.2f $reference_early]

# the synchronizer: every register with an asynchronous pin on rst_n
set reset_port [get_ports rst_n]
set async_pins [dict create]
foreach pin [all_registers -edge_triggered -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
set synchronizer [list]
foreach pin [get_fanout -from $reset_port -endpoints_only -trace_arcs all] {
  set name [get_full_name $pin]
  if {![dict exists $async_pins $name]} {
    error "reset: rst_n reaches $name, which is no asynchronous register pin"
  }
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] ni [lmap member $synchronizer {get_full_name $member}]} {
    lappend synchronizer $cell
  }
  record async_pin $name
}
if {[llength $synchronizer] == 0} {
  error "reset: rst_n reaches no asynchronous register pin"
}

# what the synchronizer's outputs reach, under this mode's constants and without them
proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return output
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    return gate_enable
  }
  if {$master == $::sram_master} {
    return memory
  }
  return register
}
set outputs [list]
foreach cell $synchronizer {
  record synchronizer [get_full_name $cell] [get_property $cell ref_name]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lappend outputs $pin
  }
}
set enabled [get_fanout -from $outputs -endpoints_only -trace_arcs enabled]
set structural [get_fanout -from $outputs -endpoints_only -trace_arcs all]
if {[llength $enabled] == 0} {
  error "reset: the synchronizer's outputs reach no endpoint"
}
foreach pin $structural {
  record structural [get_full_name $pin] [endpoint_kind $pin]
}

# each endpoint's worst path from rst_n, against the bound of the constraints
proc point_arrival {point} {
  set value [get_property $point arrival]
  if {![string is double -strict $value]} {
    error "reset: arrival '$value' at [get_full_name [get_property $point pin]]"
  }
  return $value
}
proc path_delay {path_end} {
  set points [get_property $path_end points]
  if {[llength $points] < 2} {
    error "reset: a path of fewer than two points"
  }
  return [expr {[point_arrival [lindex $points end]] - [point_arrival [lindex $points 0]]}]
}
foreach pin $enabled {
  set name [get_full_name $pin]
  set path_ends [find_timing_paths -from $reset_port -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    record endpoint $name [endpoint_kind $pin] none
    continue
  }
  set path_end [lindex $path_ends 0]
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    record endpoint $name [endpoint_kind $pin] unbounded $slack
    continue
  }
  record endpoint $name [endpoint_kind $pin] timed [format %.2f $slack] [format %.2f [path_delay $path_end]] \
    [get_full_name [get_property $path_end startpoint]]
}

# the fall of rst_n to st_valid low, as the parent times it
set path_ends [find_timing_paths -fall_from $reset_port -fall_to [get_ports st_valid] -path_delay max \
  -group_path_count 1 -endpoint_path_count 1]
if {[llength $path_ends] == 0} {
  record status_valid none
} else {
  set path_end [lindex $path_ends 0]
  record status_valid timed [format %.2f [get_property $path_end slack]] [format %.2f [path_delay $path_end]]
  report_checks -fall_from $reset_port -fall_to [get_ports st_valid] -path_delay max -fields {slew cap fanout} \
    -digits 2 > [file rootname $result]_st_valid.rpt
}

record done $mode $corner
set channel [open $result w]
puts $channel [join $records "\n"]
close $channel
puts "reset $mode $corner: [llength $enabled] endpoints from the synchronizer, preset and clear arcs $arcs"
