source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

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
  set clock_heads {}
  clock_tree_synthesis -buf_list $clock_builder_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[clock_tree_options 0]
}
set ::clock_tree_built 1

# one buffer for each pair of tables, in the channel beside their clock pins, driven from the
# first net behind the group gate that the tree branches on. The gate's own output is no place
# for them: the wire to the pairs slowed every register behind the gate by about 50 ps.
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
  while 1 {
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

estimate_parasitics -placement
set registers [lmap pin [tree_sinks] {expr {[string match spare_* [get_full_name [get_property $pin instance]]] ? [continue] : $pin}}]
set register_mean [mean [lmap pin $registers {clock_latency $pin SS}]]

# gates with the fewest nets in reach choose first
set choices [list]
foreach gate $spare_gates {
  lassign [inst_center $gate] x y
  set count 0
  dict for {name branch} $branches {
    foreach place [lindex $branch 1] {
      if {(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) <= $spare_reach * $dbu} {
        incr count
        break
      }
    }
  }
  lappend choices [list $count [$gate getName] $gate]
}
set taken [dict create]
foreach choice [lsort -integer -index 0 [lsort -index 1 $choices]] {
  set gate [lindex $choice 2]
  lassign [inst_center $gate] x y
  set ranked [list]
  dict for {name branch} $branches {
    if {[dict exists $taken $name] && [dict get $taken $name] >= $spare_gates_per_branch} {
      continue
    }
    lassign $branch driver places
    set nearest ""
    foreach place $places {
      set distance [expr {double(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / $dbu}]
      if {$nearest == "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $place]
      }
    }
    lassign $nearest distance place
    if {$distance > $spare_reach} {
      continue
    }
    set arrival [clock_latency [get_pins $driver/Y] SS]
    set guess [expr {$arrival + $spare_gate_delay + $spare_wire_delay * $distance}]
    lappend ranked [list [expr {abs($guess - $register_mean)}] $name $distance $place 0]
    set guess [expr {$guess + $spare_tap_delay}]
    lappend ranked [list [expr {abs($guess - $register_mean)}] $name $distance $place 1]
  }
  if {[llength $ranked] == 0} {
    error "cts: no branch of ungated registers within $spare_reach um of [$gate getName]"
  }
  set flops [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/CLK] : [continue]}
  }]

  # a tap buffer at the branch takes the long wire off the branch's own leaves
  regexp {(\d+)$} [$gate getName] -> index
  set tap [odb::dbInst_create $block [$db findMaster $spare_tap_buffer] clock_spare_tap_$index]
  set tap_net [odb::dbNet_create $block clock_spare_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  set best ""
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$spare_trials - 1}]] {
    lassign $entry - name distance place tapped
    set net [$block findNet $name]
    set below [branch_sinks $net]
    set before [mean [lmap pin $below {clock_latency $pin SS}]]
    if {$tapped} {
      $tap setLocation {*}$place
      $tap setPlacementStatus PLACED
      [$tap findITerm A] connect $net
      [$gate findITerm CLK] connect $tap_net
    } else {
      [$gate findITerm CLK] connect $net
    }
    estimate_parasitics -placement
    set offset [expr {[mean [lmap pin $flops {clock_latency $pin SS}]] - $register_mean}]
    set delay [expr {[mean [lmap pin $below {clock_latency $pin SS}]] - $before}]
    set cost [expr {abs($offset) + 2.0 * $delay + $tapped * $spare_tap_penalty}]
    if {!$tapped && $delay > $spare_sink_delay_limit} {
      set cost Inf
    }
    if {$best == "" || $cost < [lindex $best 0]} {
      set best [list $cost $offset $delay $name $distance $place $tapped]
    }
    [$gate findITerm CLK] disconnect
    [$tap findITerm A] disconnect
  }
  lassign $best - offset delay name distance place tapped
  dict incr taken $name
  if {$tapped} {
    $tap setLocation {*}$place
    [$tap findITerm A] connect [$block findNet $name]
    [$gate findITerm CLK] connect $tap_net
    set way "through [$tap getName]"
  } else {
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
    [$gate findITerm CLK] connect [$block findNet $name]
    set way directly
  }
  puts [format "cts: %s on %s %s, %.1f um away, its flops %+.1f ps from the mean of %.1f ps at SS, the net's own sinks %+.1f ps" \
    [$gate getName] $name $way $distance $offset $register_mean $delay]
}

if {$clock_tree_form == "designed"} {
  estimate_parasitics -placement
  trim_heads
  trim_srams $sram_pairs
}

# The builder's tree sets its own insertion, which moved the port registers by 46 ps between
# releases 3.0 and 3.1, and parents balance to that arrival. A chain at the clock pin brings the
# port registers' mean arrival back to release 3.2's at both corners: the chain grows a cell
# at a time, its last cell takes each size in turn, and the best of all is kept.
if {$clock_tree_form == "builder"} {
  set port_pins [register_clock_pins [concat \
    [get_fanout -from [get_ports {bb_valid bb_cfg bb_data[*] scan_in[*]}] -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]]]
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
  for {set length 1} {$length <= $clock_port_chain} {incr length} {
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
  while {[llength $chain] > $length} {
    set buffer [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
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

# The flags one edge ahead of the peaking lines take their clock one buffer later. Their logic
# from write_row is the longest of the fix sites, and their own paths out, into the lane gates'
# enables and out_flags, keep more than 200 ps.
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

repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement
global_connect
check_supply_pins

estimate_parasitics -placement
report_clock_tree {SS TT FF}
report_utilization cts
report_worst_paths SS 20
report_worst_hold FF 20
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS)/3_cts.odb
write_def $::env(RESULTS)/3_cts.def
