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

# Of the candidates ({x y name}), the flops nearest any scan_out pin end the chains, one each,
# matched to the pins in order of height so that no two tails cross. A chain that ends far from
# its pin drives the port through a long wire, which the functional output budget of scan_out
# pays for.
proc chain_tails {candidates out_places} {
  set count [llength $out_places]
  if {[llength $candidates] < $count} {
    error "scan: [llength $candidates] flops may end a chain, $count chains need one each"
  }
  set ranked [lmap candidate $candidates {
    set here [lrange $candidate 0 1]
    list [tcl::mathfunc::min {*}[lmap place $out_places {manhattan $here $place}]] {*}$candidate
  }]
  set nearest [lrange [lsort -real -index 0 [lsort -index 3 $ranked]] 0 [expr {$count - 1}]]
  set nearest [lsort -real -index 2 [lsort -real -index 1 $nearest]]
  set chains [list]
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [list [lindex $out_places $chain 1] $chain]
  }
  set tails [lrepeat $count ""]
  foreach chain [lsort -real -index 0 [lsort -integer -index 1 $chains]] candidate $nearest {
    lset tails [lindex $chain 1] [lindex $candidate 3]
  }
  return $tails
}

proc is_spare_flop {name} {
  return [regexp {^spare_\d+_flop_\d+$} $name]
}

# flops that drive a functional output, through buffers and inverters only. A tail of this kind
# carries the scan_out buffer on its own output path, and placement pulled such tails toward
# their chains and away from their own pins.
proc output_flops {} {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] != "OUTPUT" || [string match scan_out* [$bterm getName]]} {
      continue
    }
    set driver [net_driver [$bterm getNet]]
    while {$driver != "NULL" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver != "NULL"} {
      dict set found [$driver getName] 1
    }
  }
  return $found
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

  # each chain ends on a flop beside its scan_out pin, which is no spare, drives no other
  # output and takes no synchronizer output
  set excluded [dict merge [synchronizer_followers] [output_flops]]
  set out_places [list]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend out_places [bterm_center [$block findBTerm "scan_out\[$chain\]"]]
  }
  set tails [chain_tails [lmap flop $flops {
    expr {[dict exists $excluded [lindex $flop 3]] || [is_spare_flop [lindex $flop 3]] ? [continue] : [lreplace $flop 2 2]}
  }] $out_places]
  set tail_of [dict create]
  foreach name $tails {
    dict set tail_of $name 1
  }
  set tail_insts [lmap name $tails {$block findInst $name}]
  set flops [lmap flop $flops {expr {[dict exists $tail_of [lindex $flop 3]] ? [continue] : $flop}}]

  # the other flops form horizontal bands of equal count, chain 0 the southernmost; each runs
  # east along the lower half of its band and back west along the upper half to its tail
  set flops [lsort -integer -index 1 [lsort -integer -index 0 [lsort -index 3 $flops]]]
  set total [llength $flops]

  set buffer [$db findMaster BUFx2_ASAP7_75t_L]
  set out [open $chain_file w]
  set sizes [list]
  set tail_distances [list]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set east [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    set order [lmap flop [concat $east $west] {lindex $flop 2}]
    lappend order [lindex $tail_insts $chain]
    lappend tail_distances [manhattan [inst_center [lindex $tail_insts $chain]] [lindex $out_places $chain]]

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
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "scan: %d chains of %d to %d flops, each ending %.1f to %.1f um from its scan_out pin" $chain_count \
    [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] \
    [expr {double([tcl::mathfunc::min {*}$tail_distances]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$tail_distances]) / $dbu}]]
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

# restitch after the clock tree

# rising-edge clock arrival at a pin, early and late
proc clock_window {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan: no rising clock edge reaches [get_full_name $pin] at $corner"
  }
  return [list $early $late]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# driver pins of the clock tree from a leaf net up to the root, each with the arrival
# window at its output, which the timer credits back on paths that share it
proc tree_path {net corner windows_name} {
  upvar 1 $windows_name windows
  set path [list]
  while {$net != "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name "[$inst getName]/[[$driver getMTerm] getName]"
    if {![info exists windows($name)]} {
      set windows($name) [clock_window [get_pins $name] $corner]
    }
    lappend path $name
    set input [$inst findITerm CLK]
    if {$input == "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input == "NULL"} {
      error "scan: the clock tree runs through [$inst getName], a [[$inst getMaster] getName]"
    }
    set net [$input getNet]
  }
  return $path
}

# hold skew of a hop from launch to capture: the capture's late arrival over the launch's
# early one, less the spread of the shared part of the tree
proc hop_skew {launch capture} {
  upvar 1 leaves leaves windows windows
  lassign $launch launch_leaf launch_early
  lassign $capture capture_leaf capture_late
  set credit 0.0
  if {$launch_leaf != "" && $capture_leaf != ""} {
    set shared [dict get $leaves $capture_leaf path_set]
    foreach pin [dict get $leaves $launch_leaf path] {
      if {[dict exists $shared $pin]} {
        lassign $windows($pin) early late
        set credit [expr {$late - $early}]
        break
      }
    }
  }
  return [expr {$capture_late - $launch_early - $credit}]
}

# open path from a fixed start to a fixed end, by nearest neighbour and then 2-opt
proc short_path {start points end} {
  set count [llength $points]
  if {$count < 2} {
    return $points
  }
  set order [list]
  set left $points
  set here $start
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach point $left {
      set distance [manhattan $here $point]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set here [lindex $left $best]
    lappend order $here
    set left [lreplace $left $best $best]
  }
  set route [concat [list $start] $order [list $end]]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set a [lindex $route [expr {$i - 1}]]
        set b [lindex $route $i]
        set c [lindex $route $j]
        set d [lindex $route [expr {$j + 1}]]
        if {[manhattan $a $c] + [manhattan $b $d] < [manhattan $a $b] + [manhattan $c $d]} {
          set route [concat [lrange $route 0 [expr {$i - 1}]] [lreverse [lrange $route $i $j]] [lrange $route [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
  }
  return [lrange $route 1 end-1]
}

# local search on a route with fixed ends, by segment reversal and by moving up to three nodes
# elsewhere, turned or not. The cost array is directed.
proc improve_route {route cost_name} {
  upvar 1 $cost_name cost
  set last [expr {[llength $route] - 1}]
  for {set pass 0} {$pass < 100} {incr pass} {
    set improved 0

    for {set i 1} {$i < $last - 1} {incr i} {
      set forward 0.0
      set backward 0.0
      for {set j [expr {$i + 1}]} {$j < $last} {incr j} {
        set previous [lindex $route [expr {$j - 1}]]
        set node [lindex $route $j]
        set forward [expr {$forward + $cost($previous,$node)}]
        set backward [expr {$backward + $cost($node,$previous)}]
        set before [lindex $route [expr {$i - 1}]]
        set first [lindex $route $i]
        set after [lindex $route [expr {$j + 1}]]
        set delta [expr {$cost($before,$node) + $cost($first,$after) - $cost($before,$first) - $cost($node,$after) + $backward - $forward}]
        if {$delta < -1e-6} {
          set route [concat [lrange $route 0 [expr {$i - 1}]] [lreverse [lrange $route $i $j]] [lrange $route [expr {$j + 1}] end]]
          set improved 1
          set forward 0.0
          set backward 0.0
          set j $i
        }
      }
    }

    for {set length 1} {$length <= 3} {incr length} {
      for {set start 1} {$start + $length - 1 < $last} {incr start} {
        set end [expr {$start + $length - 1}]
        set segment [lrange $route $start $end]
        set first [lindex $segment 0]
        set tail [lindex $segment end]
        set before [lindex $route [expr {$start - 1}]]
        set after [lindex $route [expr {$end + 1}]]
        set forward 0.0
        set backward 0.0
        for {set k 1} {$k < $length} {incr k} {
          set a [lindex $segment [expr {$k - 1}]]
          set b [lindex $segment $k]
          set forward [expr {$forward + $cost($a,$b)}]
          set backward [expr {$backward + $cost($b,$a)}]
        }
        set gain [expr {$cost($before,$first) + $cost($tail,$after) - $cost($before,$after)}]
        set rest [concat [lrange $route 0 [expr {$start - 1}]] [lrange $route [expr {$end + 1}] end]]
        set best_delta -1e-6
        set best ""
        for {set k 0} {$k < [llength $rest] - 1} {incr k} {
          if {$k == $start - 1} {
            continue
          }
          set p [lindex $rest $k]
          set q [lindex $rest [expr {$k + 1}]]
          set added [expr {$cost($p,$first) + $cost($tail,$q) - $cost($p,$q) - $gain}]
          if {$added < $best_delta} {
            set best_delta $added
            set best [list $k 0]
          }
          set added [expr {$cost($p,$tail) + $cost($first,$q) - $cost($p,$q) + $backward - $forward - $gain}]
          if {$added < $best_delta} {
            set best_delta $added
            set best [list $k 1]
          }
        }
        if {$best != ""} {
          lassign $best k turned
          if {$turned} {
            set segment [lreverse $segment]
          }
          set route [concat [lrange $rest 0 $k] $segment [lrange $rest [expr {$k + 1}] end]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $route
}

# moves of one to three flops of a chain, turned or not, next to one of their nearest
# neighbours in the chain, wherever that lowers the cost of the chain
proc refine_chain {order in_place out_place mean weights {out_window {}}} {
  upvar 1 flops flops leaves leaves windows windows
  lassign $weights tolerance penalty long_hop long_penalty
  set count [llength $order]
  set last [expr {$count + 1}]
  lassign $in_place x(0) y(0)
  lassign $out_place x($last) y($last)
  foreach node [list 0 $last] {
    set stretch($node) 1.0
    set leaf($node) ""
    set early($node) $mean
    set late($node) $mean
  }
  if {[llength $out_window] == 3} {
    lassign $out_window leaf($last) early($last) late($last)
  }
  set node 1
  foreach name $order {
    set flop [dict get $flops $name]
    set x($node) [dict get $flop x]
    set y($node) [dict get $flop y]
    set leaf($node) [dict get $flop leaf]
    set early($node) [dict get $flop early]
    set late($node) [dict get $flop late]
    set stretch($node) [dict get $flop stretch]
    set name_of($node) $name
    incr node
  }
  for {set node 0} {$node <= $last} {incr node} {
    set next($node) [expr {$node + 1}]
    set prev($node) [expr {$node - 1}]
  }
  for {set a 1} {$a <= $count} {incr a} {
    set distances [list]
    for {set b 1} {$b <= $count} {incr b} {
      if {$a != $b} {
        lappend distances [list [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}] $b]
      }
    }
    set near($a) [lmap entry [lrange [lsort -real -index 0 $distances] 0 9] {lindex $entry 1}]
  }

  # the shared part of the tree is looked up once for each pair of leaves
  set cost_of [list apply {{a b} {
    upvar 1 x x y y stretch stretch leaf leaf early early late late credits credits leaves leaves windows windows \
      tolerance tolerance penalty penalty long_hop long_hop long_penalty long_penalty
    set key "$leaf($a),$leaf($b)"
    if {![info exists credits($key)]} {
      set credits($key) [hop_skew [list $leaf($a) 0.0] [list $leaf($b) 0.0]]
    }
    set distance [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}]
    set skew [expr {$late($b) - $early($a) + $credits($key)}]
    expr {$distance * $stretch($a) + $long_penalty * max(0.0, $distance - $long_hop) + $penalty * max(0.0, $skew - $tolerance)}
  }}]

  for {set pass 0} {$pass < 20} {incr pass} {
    set moves 0
    for {set start 1} {$start <= $count} {incr start} {
      for {set length 1} {$length <= 3} {incr length} {
        set segment [list $start]
        set end $start
        for {set k 1} {$k < $length} {incr k} {
          set end $next($end)
          lappend segment $end
        }
        if {$end == $last} {
          break
        }
        set p $prev($start)
        set q $next($end)
        set gain [expr {[{*}$cost_of $p $start] + [{*}$cost_of $end $q] - [{*}$cost_of $p $q]}]
        set forward 0.0
        set backward 0.0
        for {set k 1} {$k < $length} {incr k} {
          set a [lindex $segment [expr {$k - 1}]]
          set b [lindex $segment $k]
          set forward [expr {$forward + [{*}$cost_of $a $b]}]
          set backward [expr {$backward + [{*}$cost_of $b $a]}]
        }
        set best -1e-6
        set move ""
        foreach v [lsort -unique -integer [concat $near($start) $near($end)]] {
          if {$v in $segment} {
            continue
          }
          foreach {a b} [list $v $next($v) $prev($v) $v] {
            if {$a in $segment || $b in $segment || ($a == $p && $b == $q)} {
              continue
            }
            set base [{*}$cost_of $a $b]
            set delta [expr {[{*}$cost_of $a $start] + [{*}$cost_of $end $b] - $base - $gain}]
            if {$delta < $best} {
              set best $delta
              set move [list $a $b 0]
            }
            set delta [expr {[{*}$cost_of $a $end] + [{*}$cost_of $start $b] - $base + $backward - $forward - $gain}]
            if {$delta < $best} {
              set best $delta
              set move [list $a $b 1]
            }
          }
        }
        if {$move == ""} {
          continue
        }
        lassign $move a b turned
        set next($p) $q
        set prev($q) $p
        if {$turned} {
          set segment [lreverse $segment]
          for {set k 1} {$k < $length} {incr k} {
            set next([lindex $segment [expr {$k - 1}]]) [lindex $segment $k]
            set prev([lindex $segment $k]) [lindex $segment [expr {$k - 1}]]
          }
        }
        set head [lindex $segment 0]
        set tail [lindex $segment end]
        set next($a) $head
        set prev($head) $a
        set next($tail) $b
        set prev($b) $tail
        incr moves
        break
      }
    }
    if {$moves == 0} {
      break
    }
  }

  set order [list]
  for {set node $next(0)} {$node != $last} {set node $next($node)} {
    lappend order $name_of($node)
  }
  return $order
}

# buffers and inverters left without a load are taken out, back to the flop that drove them
proc remove_scan_buffers {net} {
  while {$net != "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver [net_driver $net]
    if {$driver == "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# the same flops in chains that follow the leaves of the clock tree. A hop costs its length in
# um, stretched up to 1 + setup_stretch times where the launching flop has less than setup_guard
# ps of setup slack. Each ps of hold skew at the corner above the tolerance adds penalty um, and
# each um beyond long_hop adds long_penalty um, because the flop drives the hop unbuffered.
# Before repair, hops without hold skew had about 11 to 32 ps of hold slack at FF, so most hops
# of up to 10 ps keep the hold margin without a buffer.
proc scan_restitch {chain_count chain_file corner {tolerance 10.0} {penalty 4.0} {long_hop 30.0} {long_penalty 4.0}
                    {setup_guard 50.0} {setup_stretch 4.0}} {
  global scan_flop_pattern
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # flops with place, leaf net and clock window
  set flops [dict create]
  set leaves [dict create]
  array set windows {}
  foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set leaf [[$inst findITerm CLK] getNet]
    set leaf_name [$leaf getName]
    if {![dict exists $leaves $leaf_name]} {
      set path [tree_path $leaf $corner windows]
      set path_set [dict create]
      foreach pin $path {
        dict set path_set $pin 1
      }
      dict set leaves $leaf_name [dict create path $path path_set $path_set]
    }
    lassign [clock_window [get_pins $name/CLK] $corner] early late
    lassign [inst_center $inst] x y
    set slack [get_property [get_pins $name/QN] slack_max]
    if {![string is double -strict $slack]} {
      set slack $setup_guard
    }
    set stretch [expr {1.0 + $setup_stretch * max(0.0, 1.0 - $slack / $setup_guard)}]
    dict set flops $name [dict create inst $inst x [expr {double($x) / $dbu}] y [expr {double($y) / $dbu}] \
      leaf $leaf_name early $early late $late stretch $stretch]
  }
  set total [dict size $flops]
  set mean [expr {[tcl::mathop::+ {*}[lmap {name flop} $flops {expr {[dict get $flop early] + [dict get $flop late]}}]] / (2.0 * $total)}]

  # the chains as they stand, for the comparison in the log
  set old_wire 0.0
  set old_skew 0
  set old_tail_distances [list]
  dict for {name flop} $flops {
    set net [[[dict get $flop inst] findITerm SI] getNet]
    set source [net_driver $net]
    while {$source != "NULL" && [regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      set source [net_driver [[$source findITerm A] getNet]]
    }
    set here [list [dict get $flop x] [dict get $flop y]]
    set capture [list [dict get $flop leaf] [dict get $flop late]]
    if {$source == "NULL"} {
      set port [lindex [$net getBTerms] 0]
      set there [lmap value [bterm_center $port] {expr {double($value) / $dbu}}]
      set launch [list "" $mean]
    } else {
      set from [dict get $flops [$source getName]]
      set there [list [dict get $from x] [dict get $from y]]
      set launch [list [dict get $from leaf] [dict get $from early]]
    }
    set old_wire [expr {$old_wire + [manhattan $here $there]}]
    if {[hop_skew $launch $capture] > $tolerance} {
      incr old_skew
    }
  }
  for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
    set out_port [$block findBTerm "scan_out\[$chain_index\]"]
    set source [net_driver [$out_port getNet]]
    while {$source != "NULL" && [regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      set source [net_driver [[$source findITerm A] getNet]]
    }
    if {$source == "NULL" || ![dict exists $flops [$source getName]]} {
      error "scan: scan_out\[$chain_index\] is driven by no chain"
    }
    set from [dict get $flops [$source getName]]
    set there [lmap value [bterm_center $out_port] {expr {double($value) / $dbu}}]
    lappend old_tail_distances [manhattan [list [dict get $from x] [dict get $from y]] $there]
    set old_wire [expr {$old_wire + [lindex $old_tail_distances end]}]
  }

  # the tails, chosen as at the first stitching
  set excluded [dict merge [synchronizer_followers] [output_flops]]
  set out_places [list]
  for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
    lappend out_places [lmap value [bterm_center [$block findBTerm "scan_out\[$chain_index\]"]] {expr {double($value) / $dbu}}]
  }
  set candidates [list]
  dict for {name flop} $flops {
    if {![dict exists $excluded $name] && ![is_spare_flop $name]} {
      lappend candidates [list [dict get $flop x] [dict get $flop y] $name]
    }
  }
  set tails [chain_tails $candidates $out_places]
  set tail_of [dict create]
  foreach name $tails {
    dict set tail_of $name 1
  }

  # groups of one leaf, taken in order of height and cut where a chain is full
  set groups [dict create]
  dict for {name flop} $flops {
    if {![dict exists $tail_of $name]} {
      dict lappend groups [dict get $flop leaf] $name
    }
  }
  set centers [list]
  dict for {leaf names} $groups {
    set y [expr {[tcl::mathop::+ {*}[lmap name $names {dict get $flops $name y}]] / [llength $names]}]
    set x [expr {[tcl::mathop::+ {*}[lmap name $names {dict get $flops $name x}]] / [llength $names]}]
    lappend centers [list $leaf $x $y]
  }
  set centers [lsort -real -index 2 [lsort -real -index 1 $centers]]
  set chains [list]
  set chain [list]
  set chain_index 0
  set size [expr {($chain_index + 1) * $total / $chain_count - ($chain_index + 1)}]
  set filled 0
  foreach center $centers {
    set names [lsort -command [list apply {{flops a b} {
      set delta [expr {[dict get $flops $a y] - [dict get $flops $b y]}]
      expr {$delta < 0 ? -1 : $delta > 0 ? 1 : 0}
    }} $flops] [dict get $groups [lindex $center 0]]]
    while {[llength $names] > 0} {
      set room [expr {$size - $filled}]
      lappend chain [lrange $names 0 [expr {$room - 1}]]
      set taken [expr {min($room, [llength $names])}]
      set names [lrange $names $taken end]
      incr filled $taken
      if {$filled == $size} {
        lappend chains $chain
        set chain [list]
        incr chain_index
        set size [expr {($chain_index + 1) * $total / $chain_count - ($chain_index + 1)}]
      }
    }
  }
  if {[llength $chains] != $chain_count || [llength $chain] > 0} {
    error "scan: [llength $chains] chains filled from $total flops, expected $chain_count"
  }

  set out [open $chain_file w]
  set sizes [list]
  set tail_distances [list]
  set old_nets_all [list]
  set new_wire 0.0
  set new_skew 0
  set leaf_hops 0
  for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
    set in_port [$block findBTerm "scan_in\[$chain_index\]"]
    set out_port [$block findBTerm "scan_out\[$chain_index\]"]
    set in_place [lmap value [bterm_center $in_port] {expr {double($value) / $dbu}}]
    set out_place [lmap value [bterm_center $out_port] {expr {double($value) / $dbu}}]

    # nodes are the scan_in port and the tail, then one per group with its centre and mean window
    set tail [dict get $flops [lindex $tails $chain_index]]
    set tail_place [list [dict get $tail x] [dict get $tail y]]
    set tail_window [list [dict get $tail leaf] [dict get $tail early] [dict get $tail late]]
    set nodes [list [list $in_place "" $mean $mean] [list $tail_place {*}$tail_window]]
    foreach group [lindex $chains $chain_index] {
      set count [llength $group]
      set x [expr {[tcl::mathop::+ {*}[lmap name $group {dict get $flops $name x}]] / $count}]
      set y [expr {[tcl::mathop::+ {*}[lmap name $group {dict get $flops $name y}]] / $count}]
      set early [expr {[tcl::mathop::+ {*}[lmap name $group {dict get $flops $name early}]] / $count}]
      set late [expr {[tcl::mathop::+ {*}[lmap name $group {dict get $flops $name late}]] / $count}]
      lappend nodes [list [list $x $y] [dict get $flops [lindex $group 0] leaf] $early $late]
    }
    array unset cost
    set node_count [llength $nodes]
    for {set a 0} {$a < $node_count} {incr a} {
      lassign [lindex $nodes $a] a_place a_leaf a_early
      for {set b 0} {$b < $node_count} {incr b} {
        lassign [lindex $nodes $b] b_place b_leaf b_early b_late
        set skew [hop_skew [list $a_leaf $a_early] [list $b_leaf $b_late]]
        set distance [manhattan $a_place $b_place]
        set cost($a,$b) [expr {$distance + $long_penalty * max(0.0, $distance - $long_hop) + $penalty * max(0.0, $skew - $tolerance)}]
      }
    }

    # the groups nearest the port and the tail open and close the chain and stay there
    set inner [list]
    for {set index 2} {$index < $node_count} {incr index} {
      lappend inner [concat $index [lindex $nodes $index 0]]
    }
    set opening [lindex [lsort -real -index 1 [lmap node $inner {list [lindex $node 0] $cost(0,[lindex $node 0])}]] 0 0]
    set inner [lsearch -all -inline -not -index 0 $inner $opening]
    if {[llength $inner] > 0} {
      set closing [lindex [lsort -real -index 1 [lmap node $inner {list [lindex $node 0] $cost([lindex $node 0],1)}]] 0 0]
      set inner [lsearch -all -inline -not -index 0 $inner $closing]
    } else {
      set closing ""
    }

    # out east along the lower half of the band and back west along the upper half
    set half [expr {[llength $inner] / 2}]
    set inner [lsort -real -index 2 $inner]
    set east [lsort -real -index 1 [lrange $inner 0 [expr {$half - 1}]]]
    set west [lsort -real -decreasing -index 1 [lrange $inner $half end]]
    set route [concat $opening [lmap node [concat $east $west] {lindex $node 0}] $closing]
    set route [concat 0 [improve_route $route cost] 1]

    # flops of each group from where the last one ended towards the next group
    set order [list]
    set here $in_place
    set groups_in_order [lmap node [lrange $route 1 end-1] {lindex [lindex $chains $chain_index] [expr {$node - 2}]}]
    for {set index 0} {$index < [llength $groups_in_order]} {incr index} {
      set group [lindex $groups_in_order $index]
      if {$index + 1 < [llength $groups_in_order]} {
        set next [lindex $nodes [lindex $route [expr {$index + 2}]] 0]
      } else {
        set next $tail_place
      }
      set points [lmap name $group {list [dict get $flops $name x] [dict get $flops $name y] $name}]
      foreach point [short_path $here $points $next] {
        lappend order [lindex $point 2]
      }
      set last [dict get $flops [lindex $order end]]
      set here [list [dict get $last x] [dict get $last y]]
    }
    set order [refine_chain $order $in_place $tail_place $mean [list $tolerance $penalty $long_hop $long_penalty] $tail_window]

    # A chain starts at a design flop. A spare flop there stands among the port registers behind
    # scan_in, and its hookup is not aimed at their window (run 4.1-H put one 25 ps off their mean).
    set first 0
    while {$first < [llength $order] && [is_spare_flop [lindex $order $first]]} {
      incr first
    }
    if {$first > 0 && $first < [llength $order]} {
      set order [linsert [lreplace $order $first $first] 0 [lindex $order $first]]
    }
    lappend order [lindex $tails $chain_index]
    lappend tail_distances [manhattan $tail_place $out_place]

    # wire and hold skew of the new order
    set place $in_place
    set launch [list "" $mean]
    foreach name $order {
      set flop [dict get $flops $name]
      set here [list [dict get $flop x] [dict get $flop y]]
      set new_wire [expr {$new_wire + [manhattan $place $here]}]
      if {[hop_skew $launch [list [dict get $flop leaf] [dict get $flop late]]] > $tolerance} {
        incr new_skew
      }
      if {[lindex $launch 0] != "" && [lindex $launch 0] != [dict get $flop leaf]} {
        incr leaf_hops
      }
      set place $here
      set launch [list [dict get $flop leaf] [dict get $flop early]]
    }

    # rewiring
    set old_nets [list]
    foreach name $order {
      set si [[dict get $flops $name inst] findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    set net [$in_port getNet]
    foreach name $order {
      set inst [dict get $flops $name inst]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block "${name}_qn"]
        [$inst findITerm QN] connect $net
      }
    }
    set driver [net_driver [$out_port getNet]]
    if {$driver == "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "scan: scan_out\[$chain_index\] has no buffer to take the chain's end"
    }
    set old_end [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $net
    lappend old_nets $old_end
    set last_inst [dict get $flops [lindex $order end] inst]
    lassign [inst_center $last_inst] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set new_wire [expr {$new_wire + [manhattan $place $out_place]}]
    lappend old_nets_all {*}[lmap net $old_nets {$net getName}]

    puts $out "chain $chain_index scan_in\[$chain_index\] scan_out\[$chain_index\] [llength $order]"
    foreach name $order {
      puts $out "  [string map {\\ {}} $name]"
    }
    lappend sizes [llength $order]
  }
  close $out

  # buffers on the old scan nets go once nothing else hangs on them
  foreach name [lsort -unique $old_nets_all] {
    remove_scan_buffers [$block findNet $name]
  }
  puts [format "scan: restitched %d flops under %d clock leaves into %d chains of %d to %d flops, %d hops between leaves" \
    $total [dict size $groups] $chain_count [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] $leaf_hops]
  puts [format "scan: chain wire %.0f um, was %.0f um; hops with hold skew over %.1f ps at %s: %d, were %d" \
    $new_wire $old_wire $tolerance $corner $new_skew $old_skew]
  puts [format "scan: chains end %.1f to %.1f um from their scan_out pins, were %.1f to %.1f um" \
    [tcl::mathfunc::min {*}$tail_distances] [tcl::mathfunc::max {*}$tail_distances] \
    [tcl::mathfunc::min {*}$old_tail_distances] [tcl::mathfunc::max {*}$old_tail_distances]]
  for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
    puts [format "scan: chain %d ends on %s, %.1f um from scan_out\[%d\]" $chain_index \
      [string map {\\ {}} [lindex $tails $chain_index]] [lindex $tail_distances $chain_index] $chain_index]
  }
}
