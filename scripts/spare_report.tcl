set threads [thread_count]
source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count $threads

set corner $::env(SPARE_CORNER)
set out_dir $::env(SPARE_DIR)
file mkdir $out_dir

read_db $::env(SPARE_DB)
if {$::env(SPARE_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_constraints
if {$::env(SPARE_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPARE_SPEF)] && $::env(SPARE_SPEF) ne ""} {
  read_spef $::env(SPARE_SPEF)
} else {
  estimate_parasitics -placement
}

with_output_to_variable units report_units
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
  error "spare report: the time unit is not 1ps"
}

# the scan inputs and chain ends carry no function in this mode, so a fix cannot spend their slack
set_false_path -to [get_ports scan_out*]
set_false_path -to [get_pins -hierarchical -filter "lib_pin_name == SI"]

# slack at the corner alone, since a pin's own slack takes the worst of every corner
proc worst_slack_of {args} {
  global corner
  set path_end [find_timing_paths -path_delay max -corner $corner {*}$args]
  if {$path_end eq ""} {
    return -
  }
  return [format %.1f [get_property $path_end slack]]
}

# the flops that a fix used are registers of the design
set used_flops {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set list [open $::env(SPARE_USED)]
  gets $list
  while {[gets $list line] >= 0} {
    set name [lindex [split $line \t] 0]
    if {[regexp {^spare_\d+_flop_\d+$} $name]} {
      lappend used_flops $name
    }
  }
  close $list
}

# spare cells, gates and enables by their boxes, and every register with its centre and the
# worst slack into and out of it: the flops by their masters and the two group gates by name
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set spares [open $out_dir/spare_cells.tsv w]
puts $spares "name\tmaster\tx1\ty1\tx2\ty2"
set gates [open $out_dir/spare_gates.tsv w]
puts $gates "name\tmaster\tx1\ty1\tx2\ty2"
set registers [open $out_dir/registers.tsv w]
puts $registers "name\tx\ty\tinto_ps\tout_ps"
set spare_count 0
set register_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match spare_* $name]} {
    set row [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $name $master [expr {[$box xMin] / $dbu}] \
      [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    if {![regexp {^spare_\d+_[a-z0-9]+_\d+$} $name]} {
      if {[regexp {^spare_gate_\d+(_enable)?$} $name]} {
        puts $gates $row
      }
      continue
    }
    puts $spares $row
    incr spare_count
    if {[lsearch -exact $used_flops $name] < 0} {
      continue
    }
  }
  set flop [regexp {^(DFF|SDF)} $master]
  if {!$flop && ![regexp {^(main|peak)_group_gate\.} $name]} {
    continue
  }
  set sta_inst [get_cells -quiet [string map {\\ {}} $name]]
  if {$sta_inst eq ""} {
    error "spare report: the timer does not know $name"
  }
  if {$flop} {
    set into [worst_slack_of -to [get_pins -of_objects $sta_inst -filter "lib_pin_name == D"]]
    set out [worst_slack_of -from $sta_inst]
  } else {
    set into [worst_slack_of -to [get_pins -of_objects $sta_inst -filter "lib_pin_name == ENA"]]
    set out -
  }
  puts $registers [format "%s\t%.4f\t%.4f\t%s\t%s" [string map {\\ {}} $name] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $into $out]
  incr register_count
}
close $spares
close $gates
close $registers
if {$spare_count == 0} {
  error "spare report: no spare cell in $::env(SPARE_DB)"
}
puts "spare report: $spare_count spare cells and $register_count registers at $corner,\
  worst [format %.1f [worst_slack -max -corner $corner]] ps"
