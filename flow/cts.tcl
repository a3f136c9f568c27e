source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $::env(RESULTS)/2_place.odb
read_constraints
check_constraints
detailed_placement
check_placement

# the SRAM clock pins leave the tree, so that the builder does not balance them against the
# registers, and are hung on it again ahead of the address registers
set block [ord::get_db_block]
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

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[clock_tree_options]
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
    incr index
  }
}
global_connect
detailed_placement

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
