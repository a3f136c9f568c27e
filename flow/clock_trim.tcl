# register clock pins below a net, through buffers and gates
proc trim_sinks {net} {
  set pins [list]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match BUF* [$master getName]]} {
      lappend pins {*}[trim_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* [$master getName]]} {
      lappend pins {*}[trim_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc mean_arrivals {pins} {
  return [lmap corner {SS FF} {mean [lmap pin $pins {clock_latency $pin $corner}]}]
}

proc pin_arrivals {pin} {
  return [lmap corner {SS FF} {clock_latency $pin $corner}]
}

# a chain of buffers from a net to a load pin, evenly along the way
proc build_chain {prefix masters from_net from_place load to_place} {
  global block db dbu
  set old [lmap inst [$block getInsts] {expr {[regexp "^${prefix}_\\d+\$" [$inst getName]] ? $inst : [continue]}}]
  foreach inst $old {
    $inst setDoNotTouch 0
  }
  set held [[$load getInst] isDoNotTouch]
  [$load getInst] setDoNotTouch 0
  foreach inst $old {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  $load disconnect
  lassign $from_place from_x from_y
  lassign $to_place to_x to_y
  set net $from_net
  set count [llength $masters]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set share [expr {double($stage) / ($count + 1)}]
    set inst [odb::dbInst_create $block [$db findMaster [lindex $masters $stage-1]] ${prefix}_$stage]
    set out [odb::dbNet_create $block [string map {clock_trunk_ clock_} ${prefix}]_${stage}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation [expr {round(($from_x + ($to_x - $from_x) * $share) * $dbu) - [[$inst getMaster] getWidth] / 2}] \
      [expr {round(($from_y + ($to_y - $from_y) * $share) * $dbu)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set net $out
  }
  $load connect $net
  [$load getInst] setDoNotTouch $held
}

# an empty aim leaves that corner free
proc trim_miss {ss ff want_ss want_ff} {
  set miss 0.0
  if {$want_ss != ""} {
    set miss [expr {abs($ss - $want_ss)}]
  }
  if {$want_ff != ""} {
    set miss [expr {max($miss, abs($ff - $want_ff))}]
  }
  return $miss
}

# Chains of n delay buffers in which the last two take any of the trim cells are ranked by their
# delay, read as the delay of n plain stages plus what each trim cell adds. The best few are
# built and timed, and the nearest is kept.
proc trim_chain {prefix from_net from_place load to_place probe want {least 0} {most ""}} {
  global block clock_delay_buffer clock_trim_cells clock_trim_max_stages clock_trim_trials clock_trim_tolerance
  lassign $want want_ss want_ff
  if {$most == ""} {
    set most $clock_trim_max_stages
  }

  # a chain that meets its aim already stays
  set standing [list]
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> stage]} {
      lappend standing [list $stage [[$inst getMaster] getName]]
    }
  }
  set standing [lmap entry [lsort -integer -index 0 $standing] {lindex $entry 1}]
  lassign [pin_arrivals $probe] ss ff
  if {[llength $standing] >= $least && [trim_miss $ss $ff $want_ss $want_ff] <= $clock_trim_tolerance} {
    return $standing
  }

  # plain chains at a few lengths, the rest read off the line between them
  set probed [dict create]
  foreach count [lsort -integer -unique [list $least [expr {$least + 1}] [expr {($least + $most) / 2}] $most]] {
    build_chain $prefix [lrepeat $count $clock_delay_buffer] $from_net $from_place $load $to_place
    estimate_parasitics -placement
    dict set probed $count [pin_arrivals $probe]
  }
  set counts [dict keys $probed]
  set plain [dict create]
  for {set count $least} {$count <= $most} {incr count} {
    set low [lindex $counts 0]
    foreach known $counts {
      if {$known <= $count} {
        set low $known
      }
    }
    set high [lindex $counts end]
    foreach known [lreverse $counts] {
      if {$known > $count} {
        set high $known
      }
    }
    set share [expr {$high == $low ? 0.0 : double($count - $low) / ($high - $low)}]
    dict set plain $count [lmap a [dict get $probed $low] b [dict get $probed $high] {expr {$a + ($b - $a) * $share}}]
  }

  # what each trim cell adds in place of the last stage; the second last is taken to add the same
  set adds [dict create]
  set middle [expr {max(1, ($least + $most) / 2)}]
  lassign [dict get $probed $middle] base_ss base_ff
  foreach cell $clock_trim_cells {
    set masters [lrepeat $middle $clock_delay_buffer]
    lset masters end $cell
    build_chain $prefix $masters $from_net $from_place $load $to_place
    estimate_parasitics -placement
    lassign [pin_arrivals $probe] ss ff
    dict set adds 1 $cell [list [expr {$ss - $base_ss}] [expr {$ff - $base_ff}]]
    dict set adds 2 $cell [list [expr {$ss - $base_ss}] [expr {$ff - $base_ff}]]
  }

  # where the best guesses miss, the plain chains next to the best are timed and the guesses
  # ranked again
  set best ""
  set tried [dict create]
  for {set round 0} {$round < 3} {incr round} {
    set ranked [list]
    dict for {count arrival} $plain {
      lassign $arrival ss ff
      set lasts [expr {$count >= 1 ? $clock_trim_cells : $clock_delay_buffer}]
      set seconds [expr {$count >= 2 ? $clock_trim_cells : $clock_delay_buffer}]
      foreach last $lasts {
        foreach second $seconds {
          set guess_ss $ss
          set guess_ff $ff
          if {$count >= 1} {
            lassign [dict get $adds 1 $last] add_ss add_ff
            set guess_ss [expr {$guess_ss + $add_ss}]
            set guess_ff [expr {$guess_ff + $add_ff}]
          }
          if {$count >= 2} {
            lassign [dict get $adds 2 $second] add_ss add_ff
            set guess_ss [expr {$guess_ss + $add_ss}]
            set guess_ff [expr {$guess_ff + $add_ff}]
          }
          set masters [lrepeat $count $clock_delay_buffer]
          if {$count >= 1} {
            lset masters end $last
          }
          if {$count >= 2} {
            lset masters end-1 $second
          }
          if {![dict exists $tried $masters]} {
            lappend ranked [list [trim_miss $guess_ss $guess_ff $want_ss $want_ff] $masters]
          }
        }
      }
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$clock_trim_trials - 1}]] {
      set masters [lindex $entry 1]
      build_chain $prefix $masters $from_net $from_place $load $to_place
      estimate_parasitics -placement
      lassign [pin_arrivals $probe] ss ff
      dict set tried $masters 1
      set miss [trim_miss $ss $ff $want_ss $want_ff]
      if {$best == "" || $miss < [lindex $best 0]} {
        set best [list $miss $masters]
      }
    }
    if {[lindex $best 0] <= $clock_trim_tolerance} {
      break
    }
    set near [llength [lindex $best 1]]
    foreach count [list [expr {$near - 1}] $near [expr {$near + 1}]] {
      if {$count >= $least && $count <= $most && ![dict exists $probed $count]} {
        build_chain $prefix [lrepeat $count $clock_delay_buffer] $from_net $from_place $load $to_place
        estimate_parasitics -placement
        dict set probed $count [pin_arrivals $probe]
        dict set plain $count [dict get $probed $count]
      }
    }
  }
  build_chain $prefix [lindex $best 1] $from_net $from_place $load $to_place
  estimate_parasitics -placement
  return [lindex $best 1]
}

# the registers that drive an SRAM's inputs; tied inputs are startpoints of their own
proc sram_input_registers {name} {
  set inputs [list]
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin name] != "clk"} {
      lappend inputs $pin
    }
  }
  set drivers [list]
  foreach pin [register_clock_pins [get_fanin -to $inputs -startpoints_only]] {
    if {[get_full_name [get_property $pin instance]] != [get_full_name [get_cells $name]]} {
      lappend drivers $pin
    }
  }
  return $drivers
}

# Each pair's chain of delay stages and its buffer size are chosen so that both SRAMs of the
# pair meet the advance at FF over their input registers. A rebuild of the tree for the
# stability rule takes the reference build's choice instead, so that the advance it reads is
# the tree's own.
proc trim_srams {pairs} {
  global block db dbu clock_sram_advance clock_sram_buffers clock_sram_max_stages clock_trim_cells clock_replay
  set choices [dict create]
  foreach pair $pairs {
    lassign $pair index trunk buffer srams
    set advances [sram_advances $srams]
    set probe [get_pins [lindex $srams 0]/clk]
    set from [lmap value [inst_center [net_driver $trunk]] {expr {double($value) / $dbu}}]
    set to [lmap value [inst_center $buffer] {expr {double($value) / $dbu}}]

    if {[dict exists $clock_replay sram_$index]} {
      lassign [dict get $clock_replay sram_$index] masters master
      build_chain sram_clock_stage_$index $masters $trunk $from [$buffer findITerm A] $to
      set way replayed
    } else {
      # The chain and the pair's registers hang on the same driver, so the aim is taken again
      # after the chain stands, and the pair's buffer size and the last stage's cell, which step
      # finer than a stage, are timed in every combination against it.
      set masters ""
      set master [[$buffer getMaster] getName]
      for {set round 0} {$round < 2} {incr round} {
        set aim [list "" [sram_aim $srams]]
        if {$round == 0} {
          set masters [trim_chain sram_clock_stage_$index $trunk $from [$buffer findITerm A] $to $probe $aim 0 $clock_sram_max_stages]
        }
        set best ""
        set lasts [list ""]
        if {[llength $masters] > 0} {
          set lasts [lsort -unique [concat [lrange $masters end end] $clock_trim_cells]]
        }
        foreach last $lasts {
          set chain $masters
          if {$last ne ""} {
            lset chain end $last
            build_chain sram_clock_stage_$index $chain $trunk $from [$buffer findITerm A] $to
          }
          foreach candidate $clock_sram_buffers {
            $buffer swapMaster [$db findMaster $candidate]
            estimate_parasitics -placement
            set miss [trim_miss "" [clock_latency $probe FF] "" [lindex $aim 1]]
            if {$best == "" || $miss < [lindex $best 0]} {
              set best [list $miss $chain $candidate]
            }
          }
        }
        lassign $best - masters master
        build_chain sram_clock_stage_$index $masters $trunk $from [$buffer findITerm A] $to
        $buffer swapMaster [$db findMaster $master]
        estimate_parasitics -placement
      }
      set way trimmed
    }
    $buffer swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    dict set choices sram_$index [list $masters $master]
    puts [format "cts: sram_clock_buffer_%d advance %s ps at FF, %s ps %s as %s with %d stages (%s), target %.1f" $index \
      [join [lmap value $advances {format %.1f $value}] " / "] [join [lmap value [sram_advances $srams] {format %.1f $value}] " / "] \
      $way [regsub {_ASAP7.*} $master {}] [llength $masters] [join [lmap cell $masters {regsub {_ASAP7.*} $cell {}}] " "] \
      $clock_sram_advance]
  }
  return $choices
}

proc sram_advances {srams} {
  return [lmap sram $srams {
    expr {[mean [lmap pin [sram_input_registers $sram] {clock_latency $pin FF}]] - [clock_latency [get_pins $sram/clk] FF]}
  }]
}

# the first SRAM stands for the pair, aimed where the pair's mean advance meets the target
proc sram_aim {srams} {
  global clock_sram_advance
  set advances [sram_advances $srams]
  set probe [clock_latency [get_pins [lindex $srams 0]/clk] FF]
  return [expr {$probe + [mean $advances] - $clock_sram_advance}]
}
