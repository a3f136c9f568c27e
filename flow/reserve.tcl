source [file join [file dirname [info script]] .. scripts fix_site_classes.tcl]

set fix_site_scripts [file normalize [file join [file dirname [info script]] .. scripts]]

# A metal-only fix spends one spare level and its wire, 40 ps at SS, at a fix site. Repair and
# timing-driven placement keep that slack as more setup uncertainty on the clock pins of the
# fix-site registers and gates, added to the clock's own. It lives only in the flow's sessions,
# so the hand-off constraints, the fix-site table and sign-off time against the clock alone.
set fix_site_reserve_ps 40
set fix_site_reserve_pins {}

# the clock's own setup uncertainty in ps, as the timer holds it
proc clock_setup_uncertainty {} {
  with_output_to_variable units report_units
  if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
    error "reserve: the time unit is not 1ps"
  }
  close [file tempfile file reserve.sdc]
  write_sdc -no_timestamp $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  file delete $file
  set values {}
  foreach line $lines {
    if {[regexp {^set_clock_uncertainty -setup ([0-9.]+) (.*)$} $line -> value objects]
        && ![regexp {get_(pins|ports|cells)} $objects]} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    error "reserve: the constraints set no setup uncertainty on a clock"
  }
  return [tcl::mathfunc::max {*}$values]
}

proc fix_site_reserve {} {
  global fix_site_scripts fix_site_reserve_ps fix_site_reserve_pins
  if {[llength $fix_site_reserve_pins] > 0} {
    error "reserve: already applied"
  }
  set classes [read_fix_site_patterns [exec python3 [file join $fix_site_scripts fix_sites.py] patterns]]
  set gates [lmap pin [get_pins -hierarchical -filter "lib_pin_name == ENA"] {get_property $pin instance}]
  set registers [lmap inst [get_cells -hierarchical *] {
    expr {[regexp {^(DFF|SDF)} [get_property $inst ref_name]] ? $inst : [continue]}
  }]
  set members [fix_site_members $classes $registers $gates]

  set clock_ps [clock_setup_uncertainty]
  set registers {}
  set gates {}
  dict for {key insts} $members {
    if {[lindex $key 0] eq "gate enables"} {
      lappend gates {*}$insts
    } else {
      lappend registers {*}$insts
    }
  }
  set registers [lsort -unique $registers]
  set gates [lsort -unique $gates]

  # A pin's uncertainty passes down the clock network, so each gate's output takes the clock's
  # own back, and only the gate's enable check and the members behind it see the reserve.
  set clock_pins [get_pins -of_objects [concat $registers $gates] -filter "lib_pin_name == CLK"]
  set gate_outputs [get_pins -of_objects $gates -filter "lib_pin_name == GCLK"]
  if {[llength $clock_pins] != [llength $registers] + [llength $gates] || [llength $gate_outputs] != [llength $gates]} {
    error "reserve: [llength $clock_pins] clock pins and [llength $gate_outputs] gate outputs for\
      [llength $registers] registers and [llength $gates] gates"
  }
  set_clock_uncertainty -setup $clock_ps $gate_outputs
  set_clock_uncertainty -setup [expr {$clock_ps + $fix_site_reserve_ps}] $clock_pins
  set fix_site_reserve_pins [concat $clock_pins $gate_outputs]
  puts [format "reserve: %d registers and %d gates in %d groups keep %.0f ps over the clock's %.0f ps" \
    [llength $registers] [llength $gates] [dict size $members] $fix_site_reserve_ps $clock_ps]
}

# reports after repair time against the hand-off constraints
proc remove_fix_site_reserve {} {
  global fix_site_reserve_pins
  if {[llength $fix_site_reserve_pins] == 0} {
    error "reserve: not applied"
  }
  set reserved [sta::worst_slack_cmd max]
  unset_clock_uncertainty -setup $fix_site_reserve_pins
  set fix_site_reserve_pins {}
  puts [format "reserve: worst setup slack %.1f ps with the reserve, %.1f ps without" \
    [expr {$reserved * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
