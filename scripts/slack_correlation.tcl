source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set sdc_file $::env(TIMING_SDC)
set netlist $::env(TIMING_NETLIST)
set extractions [list flow $::env(CORRELATION_FLOW_SPEF) signoff $::env(CORRELATION_SIGNOFF_SPEF)]
set lib_dir $platform_dir/lib/NLDM

foreach file [list $sdc_file $netlist {*}[dict values $extractions]] {
  if {![file isfile $file]} {
    error "correlation: input $file is missing"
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

proc unannotated_drivers {} {
  with_output_to_variable text report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "correlation: unread annotation report:\n$text"
  }
  return [list $count $partial]
}

# worst slack at every endpoint. An endpoint can end paths of two groups (a register and the
# maximum delay of rst_n), so the least slack is kept.
proc endpoint_slacks {delay} {
  set slacks [dict create]
  set path_ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach path_end $path_ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      error "correlation: slack '$slack' at $endpoint"
    }
    if {![dict exists $slacks $endpoint] || $slack < [lindex [dict get $slacks $endpoint] 1]} {
      dict set slacks $endpoint [list [string map {" " _} [$path_end check_role]] $slack]
    }
  }
  if {[dict size $slacks] == 0} {
    error "correlation: no $delay paths"
  }
  return $slacks
}

set records [list]
proc record {args} {
  lappend ::records [join $args "\t"]
}
record session $mode $corner $netlist $sdc_file

# Each extraction is timed on a freshly linked design. read_spef keeps the old parasitics of
# every net that the new file lacks, so a second read onto the same design would mix the two.
set fresh ""
foreach {extraction spef} $extractions {
  set start [clock milliseconds]
  link_design $design

  set unmapped 0
  foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] in {NULL ""} && [llength [get_pins -of_objects $inst]] > 0} {
      incr unmapped
    }
  }
  if {$unmapped > 0} {
    error "correlation: $unmapped instances with pins have no Liberty at $corner"
  }

  lassign [unannotated_drivers] before partial_before
  if {$fresh eq ""} {
    set fresh $before
  }
  if {$before != $fresh || $partial_before != 0} {
    error "correlation: the design holds parasitics before $spef is read\
      ($before of $fresh drivers unannotated, $partial_before in part)"
  }
  # a net that the file names and the netlist lacks is only a warning, so every warning fails here
  set text [captured [list read_spef $spef]]
  report_findings "parasitics $spef" [lsearch -all -inline -regexp [split $text "\n"] {^\[WARNING [A-Z]+-[0-9]+\]}]
  lassign [unannotated_drivers] after partial
  if {$after >= $before} {
    error "correlation: $spef annotates no driver"
  }

  set ::clock_tree_built 1
  read_checked_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # slack comes in the library's unit, which must be ps
  with_output_to_variable units report_units
  if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
    error "correlation: the time unit is not 1ps:\n$units"
  }

  foreach {check delay} {setup max hold min} {
    dict set slacks $extraction $check [endpoint_slacks $delay]
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  record extraction $extraction $spef $before $after $partial [format %.1f $seconds]
  puts [format "correlation: %s extraction timed in %.1f s, %d of %d drivers unannotated" \
    $extraction $seconds $after $before]
}

foreach check {setup hold} {
  set flow [dict get $slacks flow $check]
  set signoff [dict get $slacks signoff $check]
  set lone [list]
  foreach endpoint [concat [dict keys $flow] [dict keys $signoff]] {
    if {!([dict exists $flow $endpoint] && [dict exists $signoff $endpoint])} {
      lappend lone $endpoint
    }
  }
  if {[llength $lone] > 0} {
    error "correlation: [llength $lone] $check endpoints are timed on one extraction alone, such as [lindex $lone 0]"
  }

  set rows [list]
  dict for {endpoint value} $signoff {
    lassign $value role signoff_slack
    set flow_slack [lindex [dict get $flow $endpoint] 1]
    lappend rows [list [expr {min($flow_slack, $signoff_slack)}] $role $flow_slack $signoff_slack $endpoint]
  }
  set rows [lsort -real -index 0 $rows]
  set flow_worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
  set signoff_worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
  record worst $check [format %.3f $flow_worst] [format %.3f $signoff_worst]
  foreach row $rows {
    lassign $row lower role flow_slack signoff_slack endpoint
    record endpoint $check $role [format %.3f $flow_slack] [format %.3f $signoff_slack] $endpoint
  }
  puts [format "correlation: %s %d endpoints, worst %.1f ps on the flow's extraction, %.1f ps on sign-off's" \
    $check [llength $rows] $flow_worst $signoff_worst]
}

record done $mode $corner
set channel [open $::env(TIMING_RESULT) w]
puts $channel [join $records "\n"]
close $channel
puts "correlation $mode $corner: [llength $records] records in $::env(TIMING_RESULT)"
