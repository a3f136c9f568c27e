# the classes of scripts/fix_sites.py, in the order in which they claim a register
proc read_fix_site_patterns {lines} {
  set classes {}
  foreach line [split [string trim $lines] "\n"] {
    lassign [split $line \t] label pattern
    lappend classes $label $pattern
  }
  if {![dict exists $classes "output selects"]} {
    error "fix sites: the patterns name no output selects"
  }
  return $classes
}

proc fix_site_group {name} {
  regsub -all {lane_path\\?\[\d+\\?\]} $name {lane_path[*]} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\\?\[\d+\\?\]$} $name {} name
  regsub -all {g_iteration\\?\[(\d+)\\?\]} $name {g_iteration<\1>} name
  regsub -all {\\?\[\d+\\?\]} $name {[]} name
  regsub -all {g_iteration<(\d+)>} $name {g_iteration[\1]} name
  return $name
}

# Members of every class as a dict of {class group} to instances. The caller names the
# registers and clock gates, because a netlist and an elaborated design tell them apart in
# different ways. A class with no member is an error.
proc fix_site_members {classes registers gates} {
  set selects [dict get $classes "output selects"]
  dict unset classes "output selects"

  # gate enables and the registers at the start of their cones
  set feeders [dict create]
  set members [dict create]
  foreach gate $gates {
    set name [get_full_name $gate]
    if {[string match spare_* $name]} {
      continue
    }
    dict lappend members [list "gate enables" [fix_site_group $name]] $gate
    foreach pin [get_pins -of_objects $gate -filter "name == ENA"] {
      foreach inst [get_fanin -to $pin -startpoints_only -only_cells] {
        dict set feeders [get_full_name $inst] 1
      }
    }
  }
  if {[dict size $members] == 0} {
    error "fix sites: no clock-gate enable found"
  }

  foreach inst $registers {
    set name [get_full_name $inst]
    if {[string match spare_* $name]} {
      continue
    }
    set class ""
    dict for {label pattern} $classes {
      if {[regexp -- $pattern $name]} {
        set class $label
        break
      }
    }
    if {$class eq "" && [dict exists $feeders $name]} {
      set class "feeds an enable"
    }
    if {$class eq "" && [regexp -- $selects $name]} {
      set class "output selects"
    }
    if {$class ne ""} {
      dict lappend members [list $class [fix_site_group $name]] $inst
    }
  }

  set found [lmap key [dict keys $members] {lindex $key 0}]
  foreach label [concat [dict keys $classes] {"feeds an enable" "output selects"}] {
    if {$label ni $found} {
      error "fix sites: no register of class $label"
    }
  }
  return $members
}
