proc spare_dump {path} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set out [open $path w]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  puts $out [format "site %.4f %.4f" [expr {[$site getWidth] / $dbu}] [expr {[$site getHeight] / $dbu}]]
  puts $out "halo $macro_halo"
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    puts $out [format "row %s %.4f %.4f %s %d" [$row getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [$row getOrient] \
      [$row getSiteCount]]
  }
  set db [ord::get_db]
  foreach master [spare_masters] {
    set found [$db findMaster $master]
    if {$found == "NULL"} {
      error "spares: no master $master"
    }
    puts $out [format "master %s %.4f" $master [expr {[$found getWidth] / $dbu}]]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set coords [format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      puts $out "macro [$inst getName] $coords"
    } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
      puts $out "fixed [$inst getName] $coords"
    } else {
      puts $out "cell $coords"
    }
  }
  # registers: the flops by their masters, and the two group gates by name
  set registers 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [regexp {^(main|peak)_group_gate\.} $name]} {
      set box [$inst getBBox]
      puts $out [format "register %s %.4f %.4f" [string map {\\ {}} $name] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      incr registers
    }
  }
  set outputs [output_cells $block]
  dict for {name inst} $outputs {
    set box [$inst getBBox]
    set kind [expr {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] ? "output_register" : "output"}]
    puts $out [format "%s %s %.4f %.4f %.4f %.4f" $kind $name [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  close $out
  puts "spares: $registers registers and [dict size $outputs] output cells written to $path"
}

# output registers and the buffers between them and their pins, which the spare groups keep clear of
proc output_cells {block} {
  set outputs [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] != "OUTPUT" || [string match scan_out* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    for {set step 0} {$step < 8 && $net != "NULL"} {incr step} {
      set driver [net_driver $net]
      if {$driver == "NULL"} {
        break
      }
      if {![regexp {^TIE} [[$driver getMaster] getName]]} {
        dict set outputs [$driver getName] $driver
      }
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $outputs
}

proc spare_masters {} {
  return {INVx1_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L AOI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L
    XOR2xp5_ASAP7_75t_L BUFx2_ASAP7_75t_L SDFHx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L ICGx1_ASAP7_75t_L
    OR2x2_ASAP7_75t_L}
}

# input pins tied low, by kind
proc spare_tied_inputs {kind} {
  return [dict get {inv {A} nand2 {A B} nor2 {A B} aoi22 {A1 A2 B1 B2} oai22 {A1 A2 B1 B2} xor2 {A B} buf {A} flop {}
    tielo {} tiehi {}} $kind]
}

proc spare_groups {work reduction} {
  global spare_sites_args
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  file mkdir $work
  spare_dump $work/design.txt
  set script [file join [file dirname [file dirname [file normalize [info script]]]] scripts spare_sites.py]
  if {![file exists $script]} {
    set script scripts/spare_sites.py
  }
  set log [exec python3 $script $work/design.txt --reduction $reduction {*}$spare_sites_args --out $work/sites.txt 2>@1]
  puts $log

  set clock [[$block findBTerm clk] getNet]
  set created [dict create]
  set pairs [list]
  set in [open $work/sites.txt]
  while {[gets $in line] >= 0} {
    set words [split $line]
    switch [lindex $words 0] {
      cell {
        lassign $words - name master x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient [dict get {N R0 FS MX S R180 FN MY R0 R0 MX MX R180 R180 MY MY} $orient]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        dict set created $name $inst
      }
      pair {
        lappend pairs [lrange $words 1 end]
      }
      default {
        error "spares: cannot read '$line'"
      }
    }
  }
  close $in

  # ties and logic
  set groups [dict create]
  dict for {name inst} $created {
    if {[regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> group kind index]} {
      dict lappend groups $group [list $kind $inst]
    }
  }
  set held [list]
  dict for {group members} $groups {
    set low [odb::dbNet_create $block spare_${group}_lo]
    [[dict get $created spare_${group}_tielo_0] findITerm L] connect $low
    set high [odb::dbNet_create $block spare_${group}_hi]
    [[dict get $created spare_${group}_tiehi_0] findITerm H] connect $high
    foreach member $members {
      lassign $member kind inst
      foreach pin [spare_tied_inputs $kind] {
        [$inst findITerm $pin] connect $low
      }
      if {$kind == "flop"} {
        [$inst findITerm D] connect $high
        [$inst findITerm QN] connect [odb::dbNet_create $block spare_${group}_qn]
      } else {
        lappend held [$inst getName]
      }
    }
  }

  # Each spare gate opens while either flop of its pair holds 0, and the flops capture their
  # tied-high D, so it closes on the first edge after reset or a shift and stays closed. An
  # enable tied low instead left the flops unclocked for the timer in every mode.
  foreach pair $pairs {
    lassign $pair gate first second
    set inst [dict get $created $gate]
    set first [format %02d $first]
    set second [format %02d $second]
    regexp {(\d+)$} $gate -> index
    set enable [dict get $created ${gate}_enable]
    [$enable findITerm A] connect [$block findNet spare_${first}_qn]
    [$enable findITerm B] connect [$block findNet spare_${second}_qn]
    set enable_net [odb::dbNet_create $block spare_enable_$index]
    [$enable findITerm Y] connect $enable_net
    lappend held [$enable getName]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm ENA] connect $enable_net
    set net [odb::dbNet_create $block spare_gclk_$index]
    $net setSigType CLOCK
    [$inst findITerm GCLK] connect $net
    foreach group [list $first $second] {
      [[dict get $created spare_${group}_flop_0] findITerm CLK] connect $net
    }
  }

  # the logic and ties are kept from repair; the flops and gates stay free for the tree builder
  set_dont_touch [get_cells $held]
  set_dont_touch [get_nets {spare_*_lo spare_*_hi}]
  puts "spares: [dict size $groups] groups and [llength $pairs] spare gates created, [llength $held] cells held"
}

# Each spare flop goes into the chain after the nearest chain flop, and takes its scan enable
# from that flop's leaf of the scan_en tree, as the spare gates do. The chains are stitched
# again along the clock leaves after the tree.
proc spare_stitch {chain_file} {
  set block [ord::get_db_block]
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }

  set headers [list]
  set chains [list]
  set handle [open $chain_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain } $line]} {
      lappend headers $line
      lappend chains [list]
    } elseif {[string trim $line] ne ""} {
      lset chains end [concat [lindex $chains end] [list [string trim $line]]]
    }
  }
  close $handle

  set places [list]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    foreach name [lindex $chains $index] {
      lappend places [concat [inst_center [dict get $by_name $name]] [list $name]]
    }
  }
  set spares [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^spare_\d+_flop_0$} [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  set gates [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^spare_gate_\d+$} [$inst getName]] ? [$inst getName] : [continue]}
  }]]

  # The chains stay balanced within one flop: a chain takes spares up to the shorter length,
  # and only as many chains as the remainder asks for reach the longer one.
  set chain_of [dict create]
  set lengths [list]
  set total [llength $spares]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    foreach name [lindex $chains $index] {
      dict set chain_of $name $index
    }
    lappend lengths [llength [lindex $chains $index]]
    incr total [llength [lindex $chains $index]]
  }
  set short [expr {$total / [llength $chains]}]
  set long_left [expr {$total % [llength $chains]}]

  foreach name [concat $spares $gates] {
    set inst [$block findInst $name]
    lassign [inst_center $inst] x y
    set is_flop [string match spare_*_flop_0 $name]
    set nearest ""
    set best 0
    foreach place $places {
      lassign $place px py other
      if {$is_flop} {
        set length [lindex $lengths [dict get $chain_of $other]]
        if {$length > $short || $length == $short && $long_left == 0} {
          continue
        }
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $other
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "spares: no chain has room for $name"
    }
    set neighbour [dict get $by_name $nearest]
    set enable_net [[$neighbour findITerm SE] getNet]
    set held [$enable_net isDoNotTouch]
    $enable_net setDoNotTouch 0
    [$inst findITerm SE] connect $enable_net
    $enable_net setDoNotTouch $held
    if {[string match spare_gate_* $name]} {
      continue
    }

    # into the chain after the neighbour: its QN net feeds the spare, and the spare's QN the next
    for {set index 0} {$index < [llength $chains]} {incr index} {
      set position [lsearch -exact [lindex $chains $index] $nearest]
      if {$position >= 0} {
        break
      }
    }
    set chain [lindex $chains $index]
    set neighbour_net [[$neighbour findITerm QN] getNet]
    set spare_net [[$inst findITerm QN] getNet]
    if {$position + 1 < [llength $chain]} {
      [[dict get $by_name [lindex $chain [expr {$position + 1}]]] findITerm SI] connect $spare_net
    } else {
      set moved 0
      foreach iterm [$neighbour_net getITerms] {
        if {[string match scan_out_buffer_* [[$iterm getInst] getName]] || [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
            && [llength [[[[$iterm getInst] findITerm Y] getNet] getBTerms]] > 0} {
          $iterm connect $spare_net
          incr moved
        }
      }
      if {$moved != 1} {
        error "spares: the end of chain $index has $moved scan_out buffers"
      }
    }
    [$inst findITerm SI] connect $neighbour_net
    lset chains $index [linsert $chain [expr {$position + 1}] $name]
    lappend places [concat [inst_center $inst] [list $name]]
    dict set chain_of $name $index
    if {[lindex $lengths $index] == $short} {
      incr long_left -1
    }
    lset lengths $index [expr {[lindex $lengths $index] + 1}]
  }

  set handle [open $chain_file w]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    puts $handle [regsub {\d+$} [lindex $headers $index] [llength $chain]]
    foreach name $chain {
      puts $handle "  $name"
    }
  }
  close $handle
  puts "spares: [llength $spares] spare flops stitched into the chains of their nearest flops"
}

# the trial global route on the placement with the groups in place: the router's overflow in
# all and in the gcells within 5 um of each group, so that a group on a crowded site shows
proc spare_route_trial {work} {
  global route_layer_adjustments
  dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set file $work/trial_congestion.rpt
  file delete -force $file
  set text [captured [list global_route -allow_congestion -congestion_report_file $file -verbose]]
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical total]} {
    error "spares: the trial global route printed no congestion table"
  }
  set boxes [list]
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set report ""
  if {[file exists $file]} {
    set handle [open $file r]
    set report [read $handle]
    close $handle
  }
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $report] {
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  set out [open $work/trial_route.txt w]
  puts $out "overflow $total"
  set crowded 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_flop_0$} [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {[$box xMin] / $dbu}]
    set y [expr {[$box yMin] / $dbu}]
    set near 0
    foreach gcell $boxes {
      lassign $gcell x1 y1 x2 y2
      if {max($x1 - $x, 0.0, $x - $x2) + max($y1 - $y, 0.0, $y - $y2) <= 5.0} {
        incr near
      }
    }
    puts $out "group $group $near"
    if {$near > 0} {
      incr crowded
    }
  }
  close $out
  puts "spares: trial global route: $total edges over capacity, [llength $boxes] gcells reported, $crowded groups within 5 um of one"
}
