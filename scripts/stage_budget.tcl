source [file join [file dirname [info script]] .. flow setup.tcl]

set corner $::env(BUDGET_CORNER)
set out_dir $::env(BUDGET_DIR)
file mkdir $out_dir

read_db $::env(BUDGET_DB)
# the port budgets count from the mean arrival of the built tree
if {$::env(BUDGET_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_constraints
if {$::env(BUDGET_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(BUDGET_SPEF)] && $::env(BUDGET_SPEF) ne ""} {
  read_spef $::env(BUDGET_SPEF)
} else {
  estimate_parasitics -placement
}

with_output_to_variable units report_units
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
  error "budget: the time unit is not 1ps"
}

# registers that feed a clock-gate enable
set enable_pins [get_pins -hierarchical -filter "lib_pin_name == ENA"]
if {[llength $enable_pins] == 0} {
  error "budget: no clock-gate enable found"
}
set enable_sources [dict create]
foreach pin $enable_pins {
  foreach inst [get_fanin -to $pin -startpoints_only -only_cells] {
    set name [get_full_name $inst]
    if {$name ne ""} {
      dict set enable_sources $name 1
    }
  }
}

# endpoint groups: lane and bit indices dropped
proc group_of {name} {
  regsub -all {lane_path\\?\[\d+\\?\]} $name {lane_path[*]} name
  regsub {\$_[A-Z0-9_]+_/[A-Z]+$} $name {} name
  regsub {/[A-Z]+$} $name {} name
  regsub -all {\\?\[\d+\\?\]$} $name {} name
  regsub -all {g_iteration\\?\[(\d+)\\?\]} $name {g_iteration<\1>} name
  regsub -all {\\?\[\d+\\?\]} $name {[]} name
  regsub -all {g_iteration<(\d+)>} $name {g_iteration[\1]} name
  return $name
}

set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
if {[llength $ends] == 0} {
  error "budget: no timed endpoint"
}

set slacks [open $out_dir/endpoints.tsv w]
puts $slacks "endpoint\tstartpoint\tslack_ps\tgroup\trole"
set worst [dict create]
foreach path_end $ends {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  set slack [get_property $path_end slack]
  set end_pin [get_property $path_end endpoint]
  set role register
  if {[get_property $end_pin is_port]} {
    set role port_out
  } elseif {[get_property $end_pin lib_pin_name] eq "ENA"} {
    set role enable
  } elseif {[string match *fakeram* [get_property [get_property $end_pin instance] ref_name]]} {
    set role sram_input
  } elseif {[dict exists $enable_sources [get_full_name [get_property $end_pin instance]]]} {
    set role feeds_enable
  }
  set start_pin [get_property $path_end startpoint]
  if {[get_property $start_pin is_port]} {
    if {$role eq "register"} {
      set role port_in
    }
  } elseif {[string match *fakeram* [get_property [get_property $start_pin instance] ref_name]]} {
    set role sram_read
  }
  set group [group_of $endpoint]
  set key "$role $group"
  puts $slacks [format "%s\t%s\t%.1f\t%s\t%s" $endpoint $startpoint $slack $group $role]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $endpoint]
  }
}
close $slacks

# the worst path of every group, for its budget
set paths [open $out_dir/paths.txt w]
dict for {key value} $worst {
  lassign $value slack endpoint
  set end_pin [get_pins -quiet $endpoint]
  if {$end_pin eq ""} {
    set end_pin [get_ports $endpoint]
  }
  with_output_to_variable text {report_checks -path_delay max -corner $corner -to $end_pin -digits 2}
  puts $paths "GROUP $key"
  puts $paths $text
}
close $paths
puts "budget: [llength $ends] endpoints in [dict size $worst] groups at $corner, worst [format %.1f [worst_slack -max -corner $corner]] ps"
