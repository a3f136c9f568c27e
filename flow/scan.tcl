proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# splits {x y object} items in two along the wider spread, the first half taking the odd one
proc bisect {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $items]]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc split_to_size {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  lassign [bisect $items] first second
  return [concat [split_to_size $first $size] [split_to_size $second $size]]
}

proc scan_swap {} {
  global scan_flop_pattern sync_flop_pattern
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set inverter [$db findMaster INVx2_ASAP7_75t_L]
  set swapped 0
  set inverted 0
  set synchronizers 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp $sync_flop_pattern $master_name]} {
      incr synchronizers
      continue
    }
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name] || [regexp $scan_flop_pattern $master_name]} {
      continue
    }
    if {![regexp {^DFFHQ(N?)x([0-9]+)_ASAP7_75t_[A-Z]+$} $master_name -> complement size]} {
      error "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    $inst rename "${name}_unscanned"
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_L] $name]
    foreach pin {D CLK} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst

    # SDFH has QN only, so a flop with Q gets an inverter after it to keep its function
    if {$complement == "N"} {
      if {[dict exists $nets QN]} {
        [$flop findITerm QN] connect [dict get $nets QN]
      }
    } else {
      set inverted_net [odb::dbNet_create $block "${name}_qn"]
      [$flop findITerm QN] connect $inverted_net
      set restore [odb::dbInst_create $block $inverter "${name}_q_inverter"]
      [$restore findITerm A] connect $inverted_net
      if {[dict exists $nets Q]} {
        [$restore findITerm Y] connect [dict get $nets Q]
      }
      incr inverted
    }
    incr swapped
  }
  if {$synchronizers != 3} {
    error "scan: found $synchronizers synchronizer flops, expected 3"
  }
  puts "scan: $swapped flops swapped to SDFH, $inverted of them with an output inverter, $synchronizers synchronizer flops kept"
}

# flops whose D comes from a synchronizer flop, through buffers and inverters only
proc synchronizer_followers {} {
  global sync_flop_pattern
  set followers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $sync_flop_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net == "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set load_master [[$load getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $load_master]} {
          lappend nets [[$load findITerm Y] getNet]
        } elseif {[$load findITerm SI] != "NULL" && [[$iterm getMTerm] getName] == "D"} {
          dict set followers [$load getName] 1
        }
      }
    }
  }
  return $followers
}

proc net_driver {net} {
  if {$net == "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_tie {inst} {
  return [expr {$inst != "NULL" && [regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]}]
}

proc remove_unloaded_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  odb::dbInst_destroy [net_driver $net]
  odb::dbNet_destroy $net
}

proc scan_stitch {chain_count chain_file} {
  global scan_flop_pattern
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops [list]
  foreach inst [$block getInsts] {
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
      lappend flops [concat [inst_center $inst] [list $inst [$inst getName]]]
    }
  }

  # chains are horizontal bands of equal count, chain 0 the southernmost; each runs east
  # along the lower half of its band and back west along the upper half, so that both
  # of its ends lie near the scan pins on the west edge
  set flops [lsort -integer -index 1 [lsort -integer -index 0 [lsort -index 3 $flops]]]
  set total [llength $flops]

  set followers [synchronizer_followers]
  set buffer [$db findMaster BUFx2_ASAP7_75t_L]
  set out [open $chain_file w]
  set sizes [list]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set east [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    set order [lmap flop [concat $east $west] {lindex $flop 2}]

    # no chain may end on a flop that takes a synchronizer output
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![dict exists $followers [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: chain $chain holds only synchronizer followers"
    }
    if {$index != $last} {
      set tail [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $tail]]
    }

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_port getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $net
    }
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_qn"]
        [$flop findITerm QN] connect $net
      }
    }

    # the RTL ties scan_out low: the last flop takes the place of the tie
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set driver [net_driver [$out_port getNet]]
    if {$driver != "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set tie_net [[$driver findITerm A] getNet]
      if {![is_tie [net_driver $tie_net]]} {
        error "scan: scan_out\[$chain\] is not tied low"
      }
      [$driver findITerm A] connect $net
      remove_unloaded_tie $tie_net
    } elseif {[is_tie $driver]} {
      set tie_net [$out_port getNet]
      $out_port disconnect
      remove_unloaded_tie $tie_net
      set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
      $out_port connect $out_net
      set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
      [$driver findITerm A] connect $net
      [$driver findITerm Y] connect $out_net
      lassign [inst_center [lindex $order end]] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
    } else {
      error "scan: scan_out\[$chain\] is not tied low"
    }

    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    # names as the netlist spells them, without the database's escapes
    foreach flop $order {
      puts $out "  [string map {\\ {}} [$flop getName]]"
    }
    lappend sizes [llength $order]
  }
  close $out
  puts "scan: $chain_count chains of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops"
}

proc scan_enable_tree {fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set root [[$block findBTerm scan_en] getNet]

  # loads of the port, behind the buffers and inverter pairs that placement put in
  set removed [list]
  set nets [list [list $root 0]]
  set leaves [list]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV)} $master kind]} {
        lappend removed $load
        lappend nets [list [[$load findITerm Y] getNet] [expr {$kind == "INV" ? !$inverted : $inverted}]]
      } elseif {$inverted} {
        error "scan: [$load getName] takes scan_en inverted"
      } else {
        lappend leaves $iterm
      }
    }
  }
  foreach inst $removed {
    set out_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out_net != "NULL" && $out_net != $root} {
      odb::dbNet_destroy $out_net
    }
  }
  set loads [list]
  foreach iterm $leaves {
    $iterm connect $root
    lappend loads [concat [inst_center [$iterm getInst]] [list $iterm]]
  }

  set buffer [$db findMaster BUFx4_ASAP7_75t_L]
  set level 0
  set count 0
  while {[llength $loads] > $fanout} {
    set next [list]
    set index 0
    foreach group [split_to_size $loads $fanout] {
      set driver [odb::dbInst_create $block $buffer "scan_en_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "scan_en_${level}_$index"]
      [$driver findITerm A] connect $root
      [$driver findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      lappend next [list $x $y [$driver findITerm A]]
      incr index
      incr count
    }
    set loads $next
    incr level
  }
  puts "scan: scan_en drives [llength $leaves] pins through $count buffers in $level levels, in place of [llength $removed] buffers and inverters"
}
