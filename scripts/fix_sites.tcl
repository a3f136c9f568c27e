set threads [thread_count]
source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count $threads

set corner $::env(FIX_CORNER)
set out_dir $::env(FIX_DIR)
file mkdir $out_dir

read_db $::env(FIX_DB)
if {$::env(FIX_PROPAGATED)} {
  set ::clock_tree_built 1
}

# On a final layout the ports are timed against sign-off's reference register with its arrival
# convention, as the interface table is, so a port's reserve is the one that sign-off sees.
if {[info exists ::env(FIX_SIGNOFF_SDC)] && $::env(FIX_SIGNOFF_SDC) ne ""} {
  if {![file isfile $::env(FIX_SIGNOFF_SDC)] || !$::env(FIX_PROPAGATED) || $::env(FIX_SPEF) eq ""} {
    error "fix sites: the sign-off reference needs $::env(FIX_SIGNOFF_SDC), a built tree and parasitics"
  }
  source [file join [file dirname [info script]] signoff_reference.tcl]
  read_spef $::env(FIX_SPEF)
  lassign [read_at_signoff_reference $::env(SDC) $::env(FIX_SIGNOFF_SDC) $out_dir/constraints.sdc] reference
  puts "fix sites: port budgets from sign-off's reference $reference"
} else {
  read_constraints
  if {$::env(FIX_PROPAGATED)} {
    set_propagated_clock [all_clocks]
  }
  if {[info exists ::env(FIX_SPEF)] && $::env(FIX_SPEF) ne ""} {
    read_spef $::env(FIX_SPEF)
  } else {
    estimate_parasitics -placement
  }
}

with_output_to_variable units report_units
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
  error "fix sites: the time unit is not 1ps"
}

# the scan inputs and chain ends carry no function in this mode, so a fix cannot spend their slack
set_false_path -to [get_ports scan_out*]
set_false_path -to [get_pins -hierarchical -filter "lib_pin_name == SI"]

# register classes, in the order in which they claim a register
source [file join [file dirname [info script]] fix_site_classes.tcl]
set in [open $::env(FIX_PATTERNS)]
set classes [read_fix_site_patterns [read $in]]
close $in
set gates [lmap pin [get_pins -hierarchical -filter "lib_pin_name == ENA"] {get_property $pin instance}]
set registers [lmap inst [get_cells -hierarchical *] {
  expr {[regexp {^(DFF|SDF)} [get_property $inst ref_name]] ? $inst : [continue]}
}]
set members [fix_site_members $classes $registers $gates]

proc path_cells {path_end} {
  set names {}
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {$name ni $names} {
      lappend names $name
      set flavour macro
      regexp {_ASAP7_75t_([A-Z]+)$} [get_property $inst ref_name] -> flavour
      lappend cells [list $name $flavour]
    }
  }
  return $cells
}

proc worst_end {path_ends} {
  set worst ""
  foreach path_end $path_ends {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# worst path into and out of every group
set table [open $out_dir/groups.tsv w]
puts $table "class\tgroup\tdirection\tcount\tslack_ps\tstartpoint\tendpoint\tcells\tLVT\tRVT\tSLVT\tnot_lvt"
set paths [open $out_dir/paths.txt w]
dict for {key insts} $members {
  lassign $key class group
  if {$class eq "gate enables"} {
    set directions [list into [get_pins -of_objects $insts -filter "lib_pin_name == ENA"]]
  } else {
    set directions [list into [get_pins -of_objects $insts -filter "lib_pin_name == D"] out $insts]
  }
  foreach {direction objects} $directions {
    if {$direction eq "into"} {
      set path_end [worst_end [find_timing_paths -path_delay max -corner $corner -to $objects -group_path_count 1]]
    } else {
      set path_end [worst_end [find_timing_paths -path_delay max -corner $corner -from $objects -group_path_count 1]]
    }
    if {$path_end eq ""} {
      puts $table [join [list $class $group $direction [llength $insts] - - - 0 0 0 0 -] \t]
      continue
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set cells [path_cells $path_end]
    set counts [dict create L 0 R 0 SL 0]
    set others {}
    foreach cell $cells {
      lassign $cell name flavour
      dict incr counts $flavour
      if {$flavour ni {L macro}} {
        lappend others "$name:$flavour"
      }
    }
    puts $table [join [list $class $group $direction [llength $insts] [format %.1f [get_property $path_end slack]] \
      [get_full_name $start] [get_full_name $end] [llength $cells] [dict get $counts L] [dict get $counts R] \
      [dict get $counts SL] [join $others ,]] \t]
    if {[get_property $start is_port]} {
      with_output_to_variable text {report_checks -path_delay max -corner $corner -from $start -to $end -digits 2}
    } else {
      with_output_to_variable text {report_checks -path_delay max -corner $corner -through $start -to $end -digits 2}
    }
    puts $paths "GROUP $direction $class|$group"
    puts $paths $text
  }
}
close $table
close $paths

# typical input slew of the block's logic
set slews {}
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  set inst [get_property $pin instance]
  if {[get_property $inst is_macro] || [regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP|TIE)} [get_property $inst ref_name]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 0} {
    lappend slews $slew
  }
}
if {[llength $slews] == 0} {
  error "fix sites: no slew at any logic input"
}
set slews [lsort -real $slews]
set median [lindex $slews [expr {[llength $slews] / 2}]]
set handle [open $out_dir/slew.txt w]
puts $handle [format "%.1f %d" $median [llength $slews]]
close $handle

puts "fix sites: [dict size $members] groups at $corner, median logic input slew [format %.1f $median] ps over\
  [llength $slews] pins, worst [format %.1f [worst_slack -max -corner $corner]] ps"
