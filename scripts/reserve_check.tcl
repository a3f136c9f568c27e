set threads [thread_count]
source [file join [file dirname [info script]] .. flow setup.tcl]
source $::env(RESERVE_TCL)
set_thread_count $threads

read_db $::env(RESERVE_DB)
read_constraints
if {$::env(RESERVE_PROPAGATED)} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
if {$::env(RESERVE_SPEF) ne ""} {
  read_spef $::env(RESERVE_SPEF)
} else {
  estimate_parasitics -placement
}

# a database without one class, whose registers are renamed out of every pattern
if {$::env(RESERVE_DROP_CLASS) ne ""} {
  set classes [read_fix_site_patterns [exec python3 [file join $fix_site_scripts fix_sites.py] patterns]]
  set pattern [dict get $classes $::env(RESERVE_DROP_CLASS)]
  set renamed 0
  foreach inst [get_cells -hierarchical *] {
    if {[regexp -- $pattern [get_full_name $inst]]} {
      [sta::sta_to_db_inst $inst] rename dropped_[incr renamed]
    }
  }
  puts "reserve check: $renamed registers of class $::env(RESERVE_DROP_CLASS) renamed"
}

proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [concat [get_pins -hierarchical -filter "lib_pin_name == D"] [get_pins -hierarchical -filter "lib_pin_name == ENA"]] {
    set inst [get_property $pin instance]
    if {![regexp {^(DFF|SDF|ICG)} [get_property $inst ref_name]]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      dict set slacks [get_full_name $pin] [list $slack [get_property $pin slack_min]]
    }
  }
  return $slacks
}

set plain [endpoint_slacks]
fix_site_reserve
set reserved_names [dict create]
foreach pin $fix_site_reserve_pins {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    dict set reserved_names [get_full_name [get_property $pin instance]] 1
  }
}
set reserved [endpoint_slacks]
remove_fix_site_reserve
set again [endpoint_slacks]

# every fix-site end loses exactly the reserve in setup, every other end keeps its setup slack,
# hold stays as it was everywhere, and nothing stays behind once the reserve is taken off
set tolerance 0.01
set faults {}
set counts [dict create member 0 other 0]
dict for {pin slacks} $plain {
  lassign $slacks setup hold
  set member [dict exists $reserved_names [file dirname $pin]]
  set expected [expr {$member ? $setup - $fix_site_reserve_ps : $setup}]
  dict incr counts [expr {$member ? "member" : "other"}]
  set kind [expr {$member ? "fix site" : "other end"}]
  if {![dict exists $reserved $pin]} {
    lappend faults "$kind $pin: untimed with the reserve"
    continue
  }
  lassign [dict get $reserved $pin] reserved_setup reserved_hold
  if {abs($reserved_setup - $expected) > $tolerance} {
    lappend faults [format "%s %s: setup %.2f ps plain, %.2f ps with the reserve" $kind $pin $setup $reserved_setup]
  }
  if {$hold ne $reserved_hold && abs($hold - $reserved_hold) > $tolerance} {
    lappend faults [format "%s %s: hold %s ps plain, %s ps with the reserve" $kind $pin $hold $reserved_hold]
  }
  if {![dict exists $again $pin] || [dict get $again $pin] != $slacks} {
    lappend faults "$kind $pin: not restored after the reserve"
  }
}
if {[dict get $counts member] == 0} {
  lappend faults "no fix-site end is timed"
}
set handle [open $::env(RESERVE_FAULTS) w]
puts $handle [join $faults "\n"]
close $handle
if {[llength $faults] > 0} {
  error "reserve check: FAIL, [llength $faults] faults, the first: [lindex $faults 0]"
}
puts "reserve check: PASS, [dict get $counts member] fix-site ends lose $fix_site_reserve_ps ps,\
  [dict get $counts other] other ends keep their slack"
