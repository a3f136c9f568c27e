source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FIX_START_DB)
set block [ord::get_db_block]

# the plan's pin connections
set handle [open $::env(FIX_CONNECTIONS)]
set connections [split [string trim [read $handle]] "\n"]
close $handle

set changed [dict create]
set created 0
foreach line $connections {
  lassign [split $line "\t"] inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    error "fix: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "fix: no pin $pin on $inst_name"
  }
  # spares are dont_touch against the flow's repairs, which a fix in metal must lift
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set old_kept 0
  if {$old != "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
  }
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr created
  }
  if {$old != "NULL"} {
    if {[$old getId] == [$net getId]} {
      error "fix: $inst_name/$pin is already on $net_name"
    }
    $iterm disconnect
    $old setDoNotTouch $old_kept
    dict set changed [$old getName] $old
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set changed $net_name $net
}

# every changed net keeps one driver and a load; only a spare's tie may be left open
foreach {name net} $changed {
  set drivers {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    } elseif {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {[llength $drivers] != 1} {
    error "fix: net $name has [llength $drivers] drivers"
  }
  if {$sinks == 0 && ![regexp {^spare_[0-9]+_tie(lo|hi)_0$} [lindex $drivers 0]]} {
    error "fix: net $name has no load"
  }
}

# every net whose pins changed is routed again, and only those
set handle [open $::env(FIX_CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $handle $name
}
close $handle
puts "fix: [llength $connections] connections, [dict size $changed] nets changed, $created of them new"

write_def $::env(FIX_PATCHED_DEF)
write_verilog $::env(FIX_TRIAL_NETLIST)
