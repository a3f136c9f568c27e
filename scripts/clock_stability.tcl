source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow report.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]

# a copy of the placement without its spare cells, with each chain closed over its spare flop
if {[info exists ::env(CLOCK_STEP)] && $::env(CLOCK_STEP) == "strip"} {
  read_db $::env(CLOCK_DB)
  set block [ord::get_db_block]
  set removed 0

  # nets held from repair are freed while their spare pins come off, and held again after
  set held [list]
  set touched [list]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL"} {
        continue
      }
      lappend touched [$net getName]
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held [$net getName]
      }
    }
  }

  foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_flop_0$} [$inst getName]]} {
      continue
    }
    set in [[$inst findITerm SI] getNet]
    set source [net_driver $in]
    while {$source != "NULL" && [regexp {^spare_\d+_flop_0$} [$source getName]]} {
      set in [[$source findITerm SI] getNet]
      set source [net_driver $in]
    }
    set out [[$inst findITerm QN] getNet]
    foreach iterm [$out getITerms] {
      if {![string match spare_* [[$iterm getInst] getName]]} {
        $iterm connect $in
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net != "NULL" && ([string match spare_* $name] || [llength [$net getITerms]] + [llength [$net getBTerms]] == 0)} {
      odb::dbNet_destroy $net
    }
  }
  foreach name [lsort -unique $held] {
    set net [$block findNet $name]
    if {$net != "NULL"} {
      $net setDoNotTouch 1
    }
  }
  puts "clock stability: $removed spare cells removed"
  write_db $::env(CLOCK_STRIPPED)
  exit
}

set clock_tree_built 1
read_db $::env(CLOCK_DB)
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set corners {SS FF}
set heads {west arm phase tables east}

# region of a clock pin: the trunk head above it, or the head whose chain feeds its gate
set net_regions [dict create]
proc net_region {net} {
  global net_regions
  set name [$net getName]
  if {[dict exists $net_regions $name]} {
    return [dict get $net_regions $name]
  }
  set region none
  set driver [net_driver $net]
  if {$driver != "NULL"} {
    if {[regexp {^clock_trunk_([a-z]+)} [$driver getName] -> head] && $head in $::heads} {
      set region $head
    } else {
      set input [$driver findITerm CLK]
      if {$input == "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input != "NULL" && [$input getNet] != "NULL"} {
        set region [net_region [$input getNet]]
      }
    }
  }
  dict set net_regions $name $region
  return $region
}

# group of a clock pin: the table group gate above it, or the rest of the design
set net_groups [dict create]
proc net_group {net} {
  global net_groups
  set name [$net getName]
  if {[dict exists $net_groups $name]} {
    return [dict get $net_groups $name]
  }
  set group rest
  set driver [net_driver $net]
  if {$driver != "NULL"} {
    if {[regexp {^(main|peak)_group_gate\.} [$driver getName] -> kind]} {
      set group $kind
    } else {
      set input [$driver findITerm CLK]
      if {$input == "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input != "NULL" && [$input getNet] != "NULL"} {
        set group [net_group [$input getNet]]
      }
    }
  }
  dict set net_groups $name $group
  return $group
}

# registers on port paths, counted as the clock report counts them
set data_inputs [list]
foreach port [all_inputs] {
  if {[get_full_name $port] ni {rst_n scan_en clk}} {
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
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# sinks by group
set groups [dict create]
foreach pin [tree_sinks] {
  set name [get_full_name [get_property $pin instance]]
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin name]]
  dict lappend groups all $pin
  if {![string match spare_* $name]} {
    dict lappend groups design $pin
    dict lappend groups region_[net_region [$iterm getNet]] $pin
    dict lappend groups group_[net_group [$iterm getNet]] $pin
  }
  if {[dict exists $port_registers $name] && ![string match spare_* $name]} {
    dict lappend groups port $pin
  }
  if {[string match spare_* $name]} {
    dict lappend groups spare $pin
  }
}

set out [open $::env(CLOCK_FIGURES) w]
proc figure {key value} {
  puts $::out [format "%s %.1f" $key $value]
  puts [format "clock figures: %-28s %8.1f" $key $value]
}

foreach corner $corners {
  set arrival [dict create]
  foreach pin [dict get $groups all] {
    dict set arrival $pin [clock_latency $pin $corner]
  }
  foreach group [lsort [dict keys $groups]] {
    set times [lmap pin [dict get $groups $group] {dict get $arrival $pin}]
    set average [mean $times]
    figure ${group}_mean_$corner $average
    if {1} {
      figure ${group}_min_$corner [tcl::mathfunc::min {*}$times]
      figure ${group}_max_$corner [tcl::mathfunc::max {*}$times]
    }
    if {$group == "port"} {
      figure port_window_$corner [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $average)}}]]
    }
  }

  foreach head $heads {
    set pin [get_pins -quiet clock_trunk_$head/Y]
    if {[llength $pin] > 0} {
      figure head_${head}_$corner [clock_latency $pin $corner]
    }
  }

  # arrival of each SRAM clock and its advance over the mean of the registers that drive its inputs
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs {get_full_name $pin}] {/clk$}]
    set drivers [list]
    foreach pin [register_clock_pins [get_fanin -to [get_pins $inputs] -startpoints_only]] {
      if {[get_full_name [get_property $pin instance]] != [get_full_name [get_cells $name]]} {
        lappend drivers $pin
      }
    }
    set registers [mean [lmap pin $drivers {clock_latency $pin $corner}]]
    regexp {lane_path\\?\[(\d)\\?\]\.(main|peak)_table} $name -> lane kind
    set clock [clock_latency [get_pins $name/clk] $corner]
    figure sram_clock_${kind}_${lane}_$corner $clock
    figure sram_advance_${kind}_${lane}_$corner [expr {$registers - $clock}]
  }
}
close $out
