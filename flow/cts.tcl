source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
source [file join [file dirname [info script]] reserve.tcl]

read_db $::env(RESULTS)/2_place.odb
read_constraints
check_constraints
detailed_placement
check_placement

# the SRAM clock pins leave the tree, so that the builder does not balance them against the
# registers, and are hung on it again ahead of the address registers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# The spare groups are sited for the two group gates where placement put them, and the clock
# tree stage moved the main group gate 20.6 um toward its registers, 15.74 um from its nearest
# group (run 4.0-J), so both gates keep their places from here on.
foreach name {main_group_gate.icg peak_group_gate.icg} {
  [$block findInst $name] setPlacementStatus FIRM
}
# The output registers and their pin logic keep their places too, since the groups keep clear of
# them: the repair after the tree moved an output AND2 3.4 um, to 0.27 um from group 20 (run 4.0-K).
dict for {name inst} [output_cells $block] {
  $inst setPlacementStatus FIRM
}
set sram_pins [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts: the clock of [$inst getName] does not come from a group gate"
    }
    lappend sram_pins [list $pin $driver]
    $pin disconnect
  }
}

# A rebuild for the stability rule replays the chain at the clock pin and the SRAM trims of its
# reference build, which the stage writes beside its database.
set clock_replay [dict create]
if {[info exists ::env(CLOCK_REPLAY)] && $::env(CLOCK_REPLAY) ne ""} {
  set handle [open $::env(CLOCK_REPLAY)]
  set clock_replay [string trim [read $handle]]
  close $handle
  puts "cts: replaying [join [dict keys $clock_replay] {, }] from $::env(CLOCK_REPLAY)"
}
set clock_choices [dict create]

# the spare gates leave the root net and take their clock from the tree once it stands
set spare_gates [list]
foreach inst [$block getInsts] {
  if {[regexp {^spare_gate_\d+$} [$inst getName]]} {
    lappend spare_gates $inst
    [$inst findITerm CLK] disconnect
  }
}

if {$clock_tree_form == "designed"} {
  source [file join [file dirname [info script]] clock_top.tcl]
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }

  # Trees are built from the deepest gates up and then below the heads, so that each build sees
  # the delay behind the gates of the level below.
  set gated_levels [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $spare_gates $inst] >= 0} {
      continue
    }
    set depth 0
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    while {$driver != "NULL" && ![string match clock_trunk_* [$driver getName]]} {
      incr depth
      set driver [net_driver [[$driver findITerm CLK] getNet]]
    }
    dict lappend gated_levels $depth [[[$inst findITerm GCLK] getNet] getName]
  }
  set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter {*}[clock_tree_options]]
  # the builder's own buffers, the rest barred while it runs
  set barred [lsort -unique [lmap cell [get_lib_cells */BUF*] {get_name $cell}]]
  foreach name $clock_buffers {
    set barred [lsearch -all -inline -not -exact $barred $name]
  }
  set_dont_use [get_lib_cells [lmap name $barred {string cat */ $name}]]
  foreach depth [lsort -integer -decreasing [dict keys $gated_levels]] {
    puts "cts: [llength [dict get $gated_levels $depth]] gated nets at depth $depth"
    clock_tree_synthesis -clk_nets [dict get $gated_levels $depth] {*}$tree_options
  }
  clock_tree_synthesis -clk_nets $clock_head_nets {*}$tree_options
  unset_dont_use [get_lib_cells [lmap name $barred {string cat */ $name}]]
  set_dont_use $dont_use_cells
} else {
  # Each table group gate drives its branch through a driver beside it, from which the SRAM pairs
  # take their clock. The branch below the driver takes delay stages, so that the group's
  # registers arrive late enough behind the driver for every pair to reach its advance.
  set placed [list]
  set group_drivers [dict create]
  foreach entry $sram_pins {
    set gate [[lindex $entry 1] getInst]
    if {[dict exists $group_drivers [$gate getName]]} {
      continue
    }
    regexp {^([a-z]+)_group_gate} [$gate getName] -> kind
    set branch [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$branch getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set x [[$gate getBBox] xMax]
    set y [[$gate getBBox] yMin]
    set net $branch
    set stages [list clock_group_$kind $clock_group_driver]
    for {set stage 1} {$stage <= [dict get $clock_group_stages $kind]} {incr stage} {
      lappend stages clock_group_${kind}_stage_$stage $clock_delay_buffer
    }
    foreach {name master} $stages {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $out
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      lappend placed $inst
      set net $out
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    dict set group_drivers [$gate getName] [$block findInst clock_group_$kind]
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus FIRM
    puts "cts: [$inst getName] ([regsub {_ASAP7.*} [[$inst getMaster] getName] {}]) at [$inst getLocation]"
  }

  set clock_heads {}
  clock_tree_synthesis -buf_list $clock_builder_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[clock_tree_options 0]
}
set ::clock_tree_built 1

# One buffer for each pair of tables, in the channel beside their clock pins, driven from the
# group's driver (in the designed form, from the first net behind the group gate that the tree
# branches on). The gate's own output is no place for them: the wire to the pairs slowed every
# register behind the gate by about 50 ps.
set pairs [dict create]
foreach entry $sram_pins {
  lassign $entry pin driver
  dict lappend pairs $driver $pin
}
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_pairs [list]
set index 0
dict for {driver pins} $pairs {
  set trunk [$driver getNet]
  if {$clock_tree_form == "builder"} {
    set trunk [[[dict get $group_drivers [[$driver getInst] getName]] findITerm Y] getNet]
  }
  while {$clock_tree_form == "designed"} {
    set loads [list]
    foreach iterm [$trunk getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      break
    }
    set trunk [[[lindex $loads 0] findITerm Y] getNet]
  }
  set pins [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pins]
  foreach {west east} $pins {
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    $west connect $net
    $east connect $net
    set x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
    set y [[$west getBBox] yMin]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: [$net getName] drives [[$west getInst] getName] and [[$east getInst] getName] from [$trunk getName]"
    lappend sram_pairs [list $index $trunk $buffer [list [[$west getInst] getName] [[$east getInst] getName]]]
    incr index
  }
}

# The heads are trimmed before the spare gates choose their nets, so that the gates see the
# arrivals that stay, and again after, for the load that the hookups add.
if {$clock_tree_form == "designed"} {
  estimate_parasitics -placement
  trim_heads
}

# Each spare gate takes its clock from a net of the tree that serves no gate above it, near
# the gate, so that its flops see the clock near the registers' mean. On a leaf itself they came
# 40 to 60 ps after the leaf's registers, which is the gate's own delay, and the east column
# has few registers without a gate. The nearest nets, ranked by their arrival plus the gate and
# its wire, are tried in turn, and the one that brings the spare flops nearest the mean is kept.
set branches [dict create]
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] != "CLOCK" || $driver == "NULL"} {
    continue
  }
  set head [expr {[regexp {^clock_trunk_([a-z]+)$} [$driver getName] -> region] && $region in $clock_heads}]
  if {!$head && ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set up $driver
  while {$up != "NULL" && [string match BUF* [[$up getMaster] getName]] && ![string match clock_trunk_* [$up getName]]} {
    set up [net_driver [[$up findITerm A] getNet]]
  }
  if {$clock_tree_form == "designed" ? ($up == "NULL" || ![string match clock_trunk_* [$up getName]]) : $up != "NULL"} {
    continue
  }
  set places [list [inst_center $driver]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend places [inst_center [$iterm getInst]]
    }
  }
  dict set branches [$net getName] [list [$driver getName] $places]
}

# clock pins below a net through buffers alone
proc branch_sinks {net} {
  set pins [list]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[branch_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Hookups are judged at every corner against that corner's skew target over the design's own
# registers. The skew scales by about 0.77 from SS to TT and 0.64 to FF, so a gate ranked at SS
# alone fits SS and misses the others. The latest spare flop aims at most spare_clock_aims after
# the registers' mean.
estimate_parasitics -placement
set registers [list]
foreach pin [tree_sinks] {
  set inst [get_property $pin instance]
  if {![string match spare_* [get_full_name $inst]] && [get_property $inst ref_name] != $sram_master} {
    lappend registers $pin
  }
}
set spare_corners [dict keys $spare_skew_targets]
set windows [dict create]
foreach corner $spare_corners {
  set times [lmap pin $registers {clock_latency $pin $corner}]
  set average [mean $times]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set target [dict get $spare_skew_targets $corner]
  set late [expr {min($earliest + $target, $average + [dict get $spare_clock_aims $corner])}]
  dict set windows $corner [list [expr {$latest - $target}] $late $average]
  puts [format "cts: registers at %s from %.1f to %.1f ps, mean %.1f, spare flops aimed inside %.1f to %.1f ps" \
    $corner $earliest $latest $average [expr {$latest - $target}] $late]
}
set register_mean [lindex [dict get $windows SS] 2]

# Registers on port paths must not move by more than the hookup limit, since the spares rebuild
# deletes the hookups and the port window already moves there. The ingress flags one edge ahead
# count with them, because their hold repair moved with earlier hookups.
set port_pins [register_clock_pins [concat \
  [get_fanout -from [get_ports {bb_valid bb_cfg bb_data[*] scan_in[*]}] -endpoints_only] \
  [get_fanin -to [all_outputs] -startpoints_only]]]
set guarded [dict create]
foreach pin [concat $port_pins [get_pins -of_objects [get_cells $spare_guarded_registers] -filter "lib_pin_name == CLK"]] {
  dict set guarded [get_full_name $pin] 1
}

# the worst margin of a set of flops to the aims, in SS picoseconds
proc spare_margin {flops} {
  global spare_corners windows spare_skew_targets
  set worst Inf
  foreach corner $spare_corners {
    lassign [dict get $windows $corner] early late
    set times [lmap pin $flops {clock_latency $pin $corner}]
    set scale [expr {[dict get $spare_skew_targets SS] / double([dict get $spare_skew_targets $corner])}]
    set margin [expr {min([tcl::mathfunc::min {*}$times] - $early, $late - [tcl::mathfunc::max {*}$times]) * $scale}]
    set worst [expr {min($worst, $margin)}]
  }
  return $worst
}

proc guarded_arrivals {pins} {
  global spare_corners
  set arrivals [list]
  foreach pin $pins {
    foreach corner $spare_corners {
      lappend arrivals [clock_latency $pin $corner]
    }
  }
  return $arrivals
}

# A tap sits at the net or partway from the net to the gate. Partway, the net and the tap each
# drive a share of the wire, which took an east-corner gate's flops from 60 ps after the mean to
# 26 ps; at the net, the net's own port registers see the least of the tap's load.
proc spare_tap_place {place x y share} {
  lassign $place from_x from_y
  return [list [expr {round($from_x + ($x - $from_x) * $share)}] [expr {round($from_y + ($y - $from_y) * $share)}]]
}

proc spare_guess {gate driver distance} {
  global spare_gate_delay spare_wire_delay
  return [expr {[clock_latency [get_pins $driver/Y] SS] + $spare_gate_delay + $spare_wire_delay * $distance}]
}

# the flops of a spare gate and its tap, which stays unplaced and unwired until it is used
proc spare_flops {gate} {
  return [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/CLK] : [continue]}
  }]
}

proc spare_tap {gate} {
  global block db spare_tap_buffer
  regexp {(\d+)$} [$gate getName] -> index
  set tap [$block findInst clock_spare_tap_$index]
  if {$tap == "NULL"} {
    set tap [odb::dbInst_create $block [$db findMaster $spare_tap_buffer] clock_spare_tap_$index]
    set net [odb::dbNet_create $block clock_spare_$index]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
  }
  return $tap
}

proc spare_hook {gate name place tapped} {
  global block
  set net [$block findNet $name]
  if {$tapped eq "shared"} {
    [$gate findITerm CLK] connect $net
  } elseif {$tapped ne "0"} {
    set tap [spare_tap $gate]
    lassign [inst_center $gate] x y
    $tap setLocation {*}[spare_tap_place $place $x $y $tapped]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $net
    [$gate findITerm CLK] connect [[$tap findITerm Y] getNet]
  } else {
    [$gate findITerm CLK] connect $net
  }
}

proc spare_unhook {gate} {
  [$gate findITerm CLK] disconnect
  [[spare_tap $gate] findITerm A] disconnect
}

# Each gate tries the nets whose guess lands nearest half the aim after the mean, each wired
# directly and through a tap, until a number of trials keep the limits. A net with guarded
# registers below is never wired directly.
proc spare_trials {gate taps {reach ""}} {
  global block dbu branches taken baselines guarded shared_taps spare_margin_floor spare_tap_gates register_mean spare_clock_aims \
    spare_reach spare_trials \
    spare_gates_per_branch spare_tap_limit spare_tap_shares spare_tap_delay spare_tap_penalty spare_sink_delay_limit spare_guarded_move
  if {$reach eq ""} {
    set reach $spare_reach
  }
  lassign [inst_center $gate] x y
  set ranked [list]
  set aim [expr {$register_mean + [dict get $spare_clock_aims SS] / 2.0}]
  dict for {name branch} $branches {
    lassign $branch driver places
    set nearest ""
    foreach place $places {
      set distance [expr {double(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / $dbu}]
      if {$nearest == "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $place]
      }
    }
    lassign $nearest distance place
    if {$distance > $reach} {
      continue
    }
    set guess [spare_guess $gate $driver $distance]
    if {![dict exists $taken $name] || [dict get $taken $name] < $spare_gates_per_branch} {
      lappend ranked [list [expr {abs($guess - $aim)}] $name $distance $place 0]
    }
    if {$taps < $spare_tap_limit} {
      foreach share $spare_tap_shares {
        lappend ranked [list [expr {abs($guess + $spare_tap_delay - $aim)}] $name $distance $place $share]
      }
    }
  }
  set flops [spare_flops $gate]
  set trials [list]

  # A tap that serves other spare gates takes this one too, at no new cell, where the other
  # gates' flops stay inside the aims. Sharing stays within the near reach and a few gates a
  # tap: a tap shared over 160 um drove five gates with a 153 ps edge and drew 0.15 mW in six
  # taps (run 4.1-J).
  dict for {tap users} $shared_taps {
    set inst [$block findInst $tap]
    set distance [expr {double(abs([lindex [inst_center $inst] 0] - $x) + abs([lindex [inst_center $inst] 1] - $y)) / $dbu}]
    if {$distance > $spare_reach || [llength $users] >= $spare_tap_gates} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    [$gate findITerm CLK] connect $net
    estimate_parasitics -placement
    set margin [spare_margin $flops]
    set others [spare_margin [concat {*}[lmap user $users {spare_flops [$block findInst $user]}]]]
    [$gate findITerm CLK] disconnect
    if {$others >= $spare_margin_floor} {
      lappend trials [list [expr {-$margin}] $margin 0.0 [$net getName] $distance {} shared 0.0]
    }
  }

  foreach entry [lsort -real -index 0 $ranked] {
    if {[llength $trials] >= $spare_trials} {
      break
    }
    lassign $entry - name distance place tapped
    set below [branch_sinks [$block findNet $name]]
    set watched [lmap pin $below {expr {[dict exists $guarded [get_full_name $pin]] ? $pin : [continue]}}]
    if {$tapped eq "0" && [llength $watched] > 0} {
      continue
    }
    if {![dict exists $baselines $name]} {
      dict set baselines $name [mean [lmap pin $below {clock_latency $pin SS}]]
    }
    set watched_before [guarded_arrivals $watched]
    spare_hook $gate $name $place $tapped
    estimate_parasitics -placement
    set margin [spare_margin $flops]
    set delay [expr {[mean [lmap pin $below {clock_latency $pin SS}]] - [dict get $baselines $name]}]
    set moved 0.0
    foreach after [guarded_arrivals $watched] previous $watched_before {
      set moved [expr {max($moved, $after - $previous)}]
    }
    spare_unhook $gate
    set direct [expr {$tapped eq "0"}]
    if {($direct && $delay > $spare_sink_delay_limit) || $moved > $spare_guarded_move} {
      continue
    }
    lappend trials [list [expr {-$margin + 2.0 * $delay + !$direct * $spare_tap_penalty}] $margin $delay $name $distance $place \
      $tapped $moved]
  }
  return [lsort -real -index 0 $trials]
}

# A gate whose nets in reach give no hookup that clears the floor looks further, since the
# table row's east end holds no register without a gate within 80 um of its spare gates.
proc spare_hookups {gate taps} {
  global spare_margin_floor spare_reach_far
  set trials [spare_trials $gate $taps]
  if {[llength $trials] == 0 || [lindex $trials 0 1] < $spare_margin_floor} {
    set trials [lsort -real -index 0 [concat $trials [spare_trials $gate $taps $spare_reach_far]]]
  }
  return $trials
}

# A first round times every gate's trials alone, and the gates with the fewest hookups that clear
# the floor choose first in the second. Ordered by the nets in reach, two gates with other choices
# took both places on the one early leaf that an east-corner gate needed.
set taken [dict create]
set baselines [dict create]
set shared_taps [dict create]
set choices [list]
foreach gate $spare_gates {
  set clearing 0
  foreach trial [spare_hookups $gate 0] {
    if {[lindex $trial 1] >= $spare_margin_floor} {
      incr clearing
    }
  }
  lappend choices [list $clearing [$gate getName] $gate]
}
set choices [lsort -integer -index 0 [lsort -index 1 $choices]]
puts "cts: hookups of each spare gate that clear the floor alone: [join [lmap choice $choices {format %s:%d [lindex $choice 1] [lindex $choice 0]}] { }]"

set taps 0
foreach choice $choices {
  set gate [lindex $choice 2]
  set trials [spare_hookups $gate $taps]
  puts "cts: [$gate getName] keeps [llength $trials] trials, margins [join [lmap trial [lrange $trials 0 4] {format %.1f [lindex $trial 1]}] { }] ps"
  if {[llength $trials] == 0} {
    error "cts: no hookup for [$gate getName] keeps the guarded registers within $spare_guarded_move ps"
  }
  lassign [lindex $trials 0] - margin delay name distance place tapped moved
  if {$tapped eq "0" || $tapped eq "shared"} {
    set tap [spare_tap $gate]
    set net [[$tap findITerm Y] getNet]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
  }
  spare_hook $gate $name $place $tapped
  if {$tapped eq "shared"} {
    set tap [[net_driver [$block findNet $name]] getName]
    dict lappend shared_taps $tap [$gate getName]
    set way "through $tap, shared"
  } elseif {$tapped ne "0"} {
    set tap clock_spare_tap_[regsub {.*_} [$gate getName] {}]
    dict lappend shared_taps $tap [$gate getName]
    set way "through $tap"
    incr taps
  } else {
    dict incr taken $name
    set way directly
  }
  estimate_parasitics -placement
  set flops [spare_flops $gate]
  set offsets [lmap corner $spare_corners {
    format "%+.1f" [expr {[tcl::mathfunc::max {*}[lmap pin $flops {clock_latency $pin $corner}]] - [lindex [dict get $windows $corner] 2]}]
  }]
  puts [format "cts: %s on %s %s, %.1f um away, its latest flop %s ps from the mean at %s, %.1f ps inside the aims, the net's own sinks %+.1f ps, guarded registers %+.2f ps" \
    [$gate getName] $name $way $distance [join $offsets " / "] [join $spare_corners " / "] $margin $delay $moved]
}
puts "cts: $taps clock cells serve spare gates alone"

estimate_parasitics -placement
if {$clock_tree_form == "designed"} {
  trim_heads
}
set clock_choices [dict merge $clock_choices [trim_srams $sram_pairs]]

# The builder's tree sets its own insertion, which moved the port registers by 46 ps between
# releases 3.0 and 3.1, and parents balance to that arrival. A chain at the clock pin brings the
# port registers' mean arrival back to release 3.2's at both corners: the chain grows a cell
# at a time, its last cell takes each size in turn, and the best of all is kept.
if {$clock_tree_form == "builder"} {
  proc port_offset {} {
    global port_pins clock_port_targets
    estimate_parasitics -placement
    set offsets [list]
    dict for {corner target} $clock_port_targets {
      lappend offsets [expr {[mean [lmap pin $port_pins {clock_latency $pin $corner}]] - $target}]
    }
    return $offsets
  }
  set clock_port [$block findBTerm clk]
  set chain [list]
  set best [list [tcl::mathfunc::max {*}[lmap offset [port_offset] {expr {abs($offset)}}]] 0 ""]
  set longest $clock_port_chain
  if {[dict exists $clock_replay port_chain]} {
    set longest [lindex [dict get $clock_replay port_chain] 0]
  }
  for {set length 1} {$length <= $longest} {incr length} {
    set net [expr {[llength $chain] ? [[[lindex $chain end] findITerm Y] getNet] : [$clock_port getNet]}]
    set created [insert_buffer -buffer_cell [lindex $clock_port_cells 0] -net [get_nets [$net getName]] \
      -buffer_name clock_port_delay -net_name clock_port_delay]
    set buffer [$block findInst [$created getName]]
    lappend chain $buffer
    foreach master $clock_port_cells {
      replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$master] 0]
      set offsets [port_offset]
      set error [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
      puts [format "cts: clock pin chain of %d ending in %s, port registers %s ps from their targets" $length $master \
        [join [lmap offset $offsets {format %+.1f $offset}] " / "]]
      if {$error < [lindex $best 0]} {
        set best [list $error $length $master]
      }
    }
  }
  lassign $best error length master
  if {[dict exists $clock_replay port_chain]} {
    lassign [dict get $clock_replay port_chain] length master
  }
  dict set clock_choices port_chain [list $length $master]
  while {[llength $chain] > $length} {
    set buffer [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set held [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        [$iterm getInst] setDoNotTouch $held
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  if {$length > 0} {
    foreach buffer [lrange $chain 0 end-1] {
      replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */[lindex $clock_port_cells 0]] 0]
    }
    replace_cell [get_cells [[lindex $chain end] getName]] [lindex [get_lib_cells */$master] 0]
  }
  puts [format "cts: clock pin chain of %d cells, the last %s, port registers at most %.1f ps from their targets" \
    $length $master $error]
}

# The flags one edge ahead of the peaking phase line take their clock one buffer later. Their
# logic from write_row is the longest of its fix sites, and their own paths out, into the lane
# gates' enables and out_flags, keep more than 200 ps.
foreach pattern $clock_late_registers {
  set leaves [dict create]
  foreach pin [get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name == CLK"] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {leaf pins} $leaves {
    set buffer [insert_buffer -buffer_cell $clock_late_buffer -load_pins $pins -buffer_name clock_late -net_name clock_late]
    puts "cts: [$buffer getName] delays [llength $pins] clock pins of $pattern on $leaf"
  }
}

global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^(clock_trunk_|sram_clock_stage_)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# port budgets follow the tree from here on
read_checked_sdc $::env(SDC)
estimate_parasitics -placement

# the chains were stitched by location before the tree existed, so neighbours in a chain often
# hang on leaves far apart in the tree and each such hop took hold buffers. They are stitched
# again along the leaves, the scan_out buffers follow the new chain ends and the chain list is
# written anew.
scan_restitch $scan_chain_count $::env(RESULTS)/3_cts_scan_chains.txt FF
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_tree {SS TT FF}
report_worst_paths SS 10
report_worst_hold FF 10

fix_site_reserve
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement
global_connect
check_supply_pins

estimate_parasitics -placement
remove_fix_site_reserve
report_clock_tree {SS TT FF}
report_utilization cts
report_worst_paths SS 20
report_worst_hold FF 20
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set handle [open $::env(RESULTS)/3_cts_clock_choices.txt w]
dict for {key value} $clock_choices {
  puts $handle [list $key $value]
}
close $handle
write_db $::env(RESULTS)/3_cts.odb
write_def $::env(RESULTS)/3_cts.def
