source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
set corners {SS TT FF}
set modes {func shift}
# each session takes its thread count from its command line

proc cell_libraries {corner} {
  global lib_flavours platform_dir sram_master
  set files [list]
  foreach flavour $lib_flavours {
    set vt [string map {L LVT SL SLVT R RVT} $flavour]
    foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $part $vt $corner]
    }
  }
  lappend files $platform_dir/lib/NLDM/$sram_master.lib
  return $files
}

# every net with a load has parasitics (unused SRAM outputs and full-adder carries have no load).
# The check step copies this proc into OpenSTA's own sessions, so it keeps to OpenSTA commands.
proc annotation_findings {report label} {
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $report -> count pins partial]} {
    return [list "no parasitic annotation report read"]
  }
  set unannotated [list]
  foreach name [split [string trim $pins] "\n"] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    # a driver on no net, such as a spare cell's output, has nothing to annotate
    if {[llength $pin] == 1 && [$pin net] == "NULL"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1
        || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0 || $partial > 0} {
    return [list "[llength $unannotated] nets with loads lack parasitics, such as that of [lindex $unannotated 0], and $partial in part"]
  }
  puts "views $label: $count drivers without parasitics, each on a net without load"
  return {}
}

# The kit's clock gates give the fall arc from CLK to GCLK the condition ENA + !ENA * SE, and
# OpenSTA disables that arc once scan_en holds SE at 1, so in shift mode no rising clock reaches
# the registers behind a gate. The read-back takes a copy of the sequential libraries without the
# condition, as sign-off does.
proc readback_libraries {corner work} {
  set files [list]
  foreach library [cell_libraries $corner] {
    if {![regexp {_SEQ_[A-Z]+_[A-Z]+_nldm_\d+\.lib$} $library]} {
      lappend files $library
      continue
    }
    set handle [open $library]
    set text [read $handle]
    close $handle
    set count [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    if {$count == 0} {
      error "views: $library has no clock gate arc with the condition on SE"
    }
    set copy $work/[file tail $library]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    lappend files $copy
  }
  return $files
}

# worst setup and hold slack at each port bit, with the other end of the path, as the interface
# timing sessions write it. The check step copies this proc into OpenSTA's own sessions.
proc port_slacks {file} {
  set handle [open $file w]
  foreach {side far ports} [list from endpoint [all_inputs] to startpoint [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in {clk scan_en}} {
        continue
      }
      foreach {check delay} {setup max hold min} {
        set worst ""
        foreach path_end [find_timing_paths -$side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          if {$worst == "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
          }
        }
        if {$worst != ""} {
          puts $handle [join [list port $check $name [format %.2f [get_property $worst slack]] [get_full_name [get_property $worst $far]]] "\t"]
        }
      }
    }
  }
  close $handle
}

# the one register clock pin that sign-off's constraints as read name as the budgets' reference
proc signoff_reference {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set names [lsort -unique [lmap {match braced bare} [regexp -all -inline {\-reference_pin \[get_pins (?:\{([^\}]*)\}|(\S+))\]} $text] {
    expr {$braced != "" ? $braced : $bare}
  }]]
  if {[llength $names] != 1} {
    error "views: $file names [llength $names] reference pins, not one"
  }
  return [lindex $names 0]
}

if {$::env(VIEWS_STEP) == "sdc"} {
  # The source SDC counts port budgets from the register that a procedure of the sign-off
  # installation picks near the mean clock arrival, and each timer session picks again. The file
  # handed off names the register that sign-off picked in its own session of this mode and corner
  # as the reference pin of every port delay, so that any reading of it takes sign-off's budgets.
  set corner $::env(VIEW_CORNER)
  set source $::env(VIEW_SOURCE_SDC)
  set reference [signoff_reference $::env(VIEW_SIGNOFF_SDC)]
  define_corners $corner
  foreach file [cell_libraries $corner] {
    read_liberty -corner $corner $file
  }
  read_db $::env(VIEW_DB)
  read_spef $::env(VIEW_SPEF)
  set pin [get_pins -quiet $reference]
  if {[llength $pin] != 1 || ![get_property $pin is_register_clock]} {
    error "views: sign-off's reference $reference is no register clock pin of the final layout"
  }

  set file [open $source]
  set lines [split [string trimright [read $file]] "\n"]
  close $file
  set text [list "# generated by flow/views.tcl from $source and the final layout, for the $corner corner only"]
  lappend text "# Port budgets count from the clock arrival at $reference, the register that sign-off"
  lappend text "# took for the mean arrival over all registers at $corner. The timer takes its late edge for"
  lappend text "# setup and its early edge for hold, as sign-off does. The Liberty views name no reference, since"
  lappend text "# the format has none, and their arcs count from the clk pin with the insertion delay included."
  lappend text ""
  set references [dict create]
  set unread [list]
  foreach line $lines {
    # the procedure's own script is left behind; anything else it defines fails the check below
    if {[regexp {^set (\w+) \[at_mean_arrival (\S+)\]$} $line -> name clock]} {
      dict set references $name $clock
      continue
    }
    if {[regexp {^source \S+$} $line]} {
      continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (\S.*)$} $line -> command name rest]
        && [dict exists $references $name]} {
      lappend text [format "%s -clock %s -reference_pin \[get_pins {%s}\] %s" $command [dict get $references $name] $reference $rest]
      continue
    }
    if {[string index [string trimleft $line] 0] != "#" && [regexp {\$|\{\*\}|at_mean_arrival|^\s*source\s} $line]} {
      lappend unread $line
    }
    lappend text $line
    if {[regexp {^create_clock } $line]} {
      lappend text "set_propagated_clock \[all_clocks\]"
    }
  }
  if {[dict size $references] == 0} {
    lappend unread "no budget reference set by at_mean_arrival"
  }
  report_findings "views $source" [lmap line $unread {format "unread line: %s" $line}]

  set file [open $::env(VIEW_SDC_OUT) w]
  puts $file [regsub -all {\n{3,}} [join $text "\n"] "\n\n"]
  close $file

  # the file as written, read back on the final layout
  read_checked_sdc $::env(VIEW_SDC_OUT)
  puts [format "views %s: %s written from %s against %s, %.2f ps late and %.2f ps early" \
    $corner $::env(VIEW_SDC_OUT) $source $reference [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]

} elseif {$::env(VIEWS_STEP) == "timing"} {
  # one corner is loaded a session, because a view written with all three loaded took the
  # slow corner's minimum period
  set corner $::env(VIEW_CORNER)
  define_corners $corner
  foreach file [cell_libraries $corner] {
    read_liberty -corner $corner $file
  }

  read_db $::env(VIEW_DB)
  set text [captured [list read_spef $::env(VIEW_SPEF)]]
  set findings [lsearch -all -inline -regexp [split $text "\n"] {^\[(WARNING|ERROR)}]

  set text [captured {report_parasitic_annotation -report_unannotated}]
  lappend findings {*}[annotation_findings $text $corner]
  report_findings "parasitics $::env(VIEW_SPEF)" $findings

  # the port delays of this session count from the register that this timer picks, so no port
  # slack is read here
  set ::clock_tree_built 1
  read_checked_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  # the fall of rst_n reaches st_valid through the reset synchronizer's preset and clear arcs,
  # which the timer leaves out, and so leaves out of the view, unless this is set
  set ::sta_preset_clear_arcs_enabled 1
  write_timing_model -library_name ${design}_$corner $::env(VIEW_LIBERTY)
  puts "views $corner: $::env(VIEW_LIBERTY) written"

} elseif {$::env(VIEWS_STEP) == "check"} {
  set views $::env(VIEWS_DIR)
  set work $::env(VIEWS_WORK)
  file mkdir $work
  define_corners {*}$corners

  # every view present
  set findings [list]
  set names [list $design.gds $design.v $design.lef $design.spef]
  foreach corner $corners {
    lappend names ${design}_$corner.lib {*}[lmap mode $modes {format %s_%s.%s.sdc $design $corner $mode}]
  }
  foreach name $names {
    if {![file exists $views/$name] || [file size $views/$name] == 0} {
      lappend findings "$views/$name is missing or empty"
    }
  }
  report_findings views $findings

  # ports of the RTL, bit by bit
  set declarations [list]
  set ports [dict create]
  set file [open $::env(VIEWS_PORTS)]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  foreach line $lines {
    if {[regexp {^module (\S+)$} $line -> name]} {
      if {$name != $design} {
        lappend findings "the port list is of $name, not of $design"
      }
    } elseif {[regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction msb lsb name]} {
      lappend declarations [list $direction $msb $lsb $name]
      if {$msb == 0 && $lsb == 0} {
        dict set ports $name $direction
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    } else {
      lappend findings "unread line in $::env(VIEWS_PORTS): $line"
    }
  }
  if {[dict size $ports] == 0} {
    lappend findings "no port of the RTL in $::env(VIEWS_PORTS)"
  }
  report_findings views $findings

  # abstract, read over a copy of the technology LEF with its overlap layer enabled, because the
  # kit has that layer commented out
  set file [open $platform_dir/lef/asap7_tech_1x_201209.lef]
  set tech [read $file]
  close $file
  set tech [regsub -line {^#(LAYER OVERLAP)$\n#(  TYPE OVERLAP ;)$\n#(END OVERLAP)$} $tech "\\1\n\\2\n\\3"]
  if {![regexp -line {^LAYER OVERLAP$} $tech]} {
    error "views: the technology LEF has no overlap layer to enable"
  }
  set file [open $work/tech.lef w]
  puts -nonewline $file $tech
  close $file
  read_lef $work/tech.lef
  set text [captured [list read_lef $views/$design.lef]]
  foreach line [lsearch -all -inline -regexp [split $text "\n"] {^\[(WARNING|ERROR)}] {
    lappend findings "$design.lef: $line"
  }

  set master [[ord::get_db] findMaster $design]
  if {$master == "NULL"} {
    lappend findings "$design.lef has no macro $design"
    report_findings views $findings
  }
  set lef_directions {INPUT input OUTPUT output INOUT inout}
  set pin_layers [list $pin_layer_vertical_edge $pin_layer_horizontal_edge]
  set supplies [list]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {[llength $shapes] == 0} {
      lappend findings "$design.lef: $name has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
      continue
    }
    if {![dict exists $ports $name]} {
      lappend findings "$design.lef: $name is no port of the RTL"
      continue
    }
    set direction [dict get $lef_directions [$mterm getIoType]]
    if {$direction != [dict get $ports $name]} {
      lappend findings "$design.lef: $name is $direction, the RTL has [dict get $ports $name]"
    }
    foreach shape $shapes {
      if {[[$shape getTechLayer] getName] ni $pin_layers} {
        lappend findings "$design.lef: $name has a shape on [[$shape getTechLayer] getName], not on $pin_layers"
        break
      }
    }
  }
  foreach name [dict keys $ports] {
    if {[$master findMTerm $name] == "NULL"} {
      lappend findings "$design.lef lacks the port $name"
    }
  }
  if {[lsort $supplies] != {VDD VSS}} {
    lappend findings "$design.lef has the supply pins {$supplies}, not VDD and VSS"
  }

  # the L as overlap geometry, and nothing over the notch
  set width [$master getWidth]
  set height [$master getHeight]
  set notch_x $width
  set notch_y $height
  set overlap_rects 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] == "OVERLAP"} {
      incr overlap_rects
      if {[$box yMax] == $height} {
        set notch_x [$box xMax]
      }
      if {[$box xMax] == $width} {
        set notch_y [$box yMax]
      }
    }
  }
  if {$overlap_rects == 0 || $notch_x == $width || $notch_y == $height} {
    lappend findings "$design.lef has no L of overlap geometry"
  } else {
    set shapes [concat [$master getObstructions] {*}[lmap mterm [$master getMTerms] {
      concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]}]]
    set inside 0
    foreach box $shapes {
      if {[[$box getTechLayer] getName] != "OVERLAP" && [$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        incr inside
      }
    }
    if {$inside > 0} {
      lappend findings "$design.lef has $inside shapes over the notch"
    }
  }

  # timing views, whose reader warnings come after the port findings that usually cause them
  set warnings [list]
  foreach corner $corners {
    set text [captured [list read_liberty -corner $corner $views/${design}_$corner.lib]]
    foreach line [lsearch -all -inline -regexp [split $text "\n"] {^\[(WARNING|ERROR)}] {
      lappend warnings "${design}_$corner.lib: $line"
    }
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {[llength $cell] != 1} {
      lappend findings "${design}_$corner.lib has no cell $design in a library ${design}_$corner"
      continue
    }
    set found [dict create]
    foreach port [get_lib_pins -of_objects $cell] {
      if {[$port is_bus]} {
        continue
      }
      set name [get_name $port]
      dict set found $name 1
      if {![dict exists $ports $name]} {
        lappend findings "${design}_$corner.lib: $name is no port of the RTL"
      } elseif {[get_property $port direction] != [dict get $ports $name]} {
        lappend findings "${design}_$corner.lib: $name is [get_property $port direction], the RTL has [dict get $ports $name]"
      }
    }
    foreach name [dict keys $ports] {
      if {![dict exists $found $name]} {
        lappend findings "${design}_$corner.lib lacks the port $name"
      }
    }
  }
  report_findings views [concat $findings $warnings]

  # clock-to-output of each view, through a top that holds the block alone
  set file [open $work/views_top.v w]
  puts $file "module views_top ([join [lmap declaration $declarations {lindex $declaration 3}] {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction msb lsb name
    puts $file [expr {$msb == 0 && $lsb == 0 ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
  }
  puts $file "  $design block ([join [lmap declaration $declarations {format .%s(%s) [lindex $declaration 3] [lindex $declaration 3]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $work/views_top.v
  set text [captured {link_design views_top}]
  foreach line [lsearch -all -inline -regexp [split $text "\n"] {^\[(WARNING|ERROR)}] {
    lappend findings "views_top: $line"
  }

  # an ideal clock would take the block's insertion delay off its arcs
  create_clock -name clk -period 1000 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  set outputs [llength [all_outputs]]
  set figures [dict create]
  foreach corner $corners {
    foreach {side label} {min earliest max latest} {
      set arrivals [lmap path_end [find_timing_paths -path_delay $side -corner $corner -to [all_outputs] \
        -group_path_count $outputs -endpoint_path_count 1] {get_property [lindex [get_property $path_end points] end] arrival}]
      if {[llength $arrivals] != $outputs} {
        lappend findings "${design}_$corner.lib: [llength $arrivals] of $outputs outputs have a $side clock-to-output"
      }
      dict set figures $corner $label [expr {[llength $arrivals] ? [tcl::mathfunc::$side {*}$arrivals] : 0.0}]
    }
    set text [captured [list report_check_types -min_period -verbose -corner $corner]]
    if {![regexp {\n\s*-([0-9.]+)\s+min period} $text -> period]} {
      lappend findings "${design}_$corner.lib: no minimum period read at block/clk"
      set period 0.0
    }
    dict set figures $corner period $period
    puts [format "views %s: clock-to-output %.1f ps at the earliest, %.1f ps at the latest, minimum period %.1f ps" $corner \
      [dict get $figures $corner earliest] [dict get $figures $corner latest] $period]
  }

  # a view written with the other corners loaded takes figures of the slow corner
  foreach {slow fast} {SS TT TT FF} {
    foreach {label text} {earliest "earliest clock-to-output" latest "latest clock-to-output" period "minimum period"} {
      if {[dict get $figures $fast $label] >= [dict get $figures $slow $label]} {
        lappend findings [format "the %s of the %s view, %.1f ps, is not below that of the %s view, %.1f ps" \
          $text $fast [dict get $figures $fast $label] $slow [dict get $figures $slow $label]]
      }
    }
  }
  report_findings views $findings

  # constraints: plain SDC commands only, so that nothing outside the hand-off is read
  set sdc_commands {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_driving_cell set_input_transition set_load set_timing_derate set_case_analysis
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_max_transition set_max_capacitance set_max_fanout}
  foreach corner $corners {
    foreach mode $modes {
      set name ${design}_$corner.$mode.sdc
      set file [open $views/$name]
      set lines [split [read $file] "\n"]
      close $file
      if {![string match "# generated by *" [lindex $lines 0]]} {
        lappend findings "$name does not begin by naming its generator"
      }
      set number 0
      foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line == "" || [string index $line 0] == "#"} {
          continue
        }
        set command [lindex [split $line] 0]
        # a name in braces is taken as it stands, dollar signs of the netlist's names included
        set bare [regsub -all {\{[^\{\}]*\}} $line {}]
        if {$command ni $sdc_commands} {
          lappend findings "$name line $number: $command is no plain SDC command"
        } elseif {[regexp {(^|[\s\{\["])(/|~|\.\./)\S*} $line path]} {
          lappend findings "$name line $number: names the file [string trim $path]"
        } elseif {[regexp {\$} $bare]} {
          lappend findings "$name line $number: refers to a variable"
        } elseif {$command in {set_input_delay set_output_delay} && ![regexp {\s-reference_pin\s} $line]} {
          lappend findings "$name line $number: $command has no reference pin"
        }
      }
    }
  }
  report_findings views $findings

  # each SDC is read by OpenSTA on the netlist and the one SPEF of the hand-off at its own corner.
  # The kit's fill and tap cells have no timing view, so their black boxes are the only warning
  # allowed once the libraries are read.
  foreach corner $corners {
    foreach mode $modes {
      set script $work/read_${corner}_$mode.tcl
      set file [open $script w]
      puts $file "define_corners $corner"
      foreach library [readback_libraries $corner $work] {
        puts $file "read_liberty -corner $corner $library"
      }
      puts $file "puts {views: the hand-off follows}"
      puts $file "read_verilog $views/$design.v"
      puts $file "link_design $design"
      puts $file "read_spef $views/$design.spef"
      puts $file "proc annotation_findings {report label} {[info body annotation_findings]}"
      puts $file {with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}}
      puts $file "foreach finding \[annotation_findings \$annotation {$corner $mode}\] {puts \"views finding: \$finding\"}"
      puts $file "read_sdc $views/${design}_$corner.$mode.sdc"
      puts $file "proc port_slacks {file} {[info body port_slacks]}"
      puts $file "port_slacks $work/ports_${corner}_$mode.tsv"
      puts $file "puts \[format {views %s %s: OpenSTA reads worst setup slack %.1f ps, worst hold slack %.1f ps} $corner $mode \[worst_slack -max\] \[worst_slack -min\]\]"
      close $file
      file delete -force $work/ports_${corner}_$mode.tsv
      if {[catch {exec sta -threads 1 -no_splash -exit $script 2>@1} text]} {
        lappend findings "${design}_$corner.$mode.sdc: OpenSTA stopped: [lindex [split [string trim $text] "\n"] end]"
        continue
      }
      set start [string first "views: the hand-off follows" $text]
      if {$start < 0} {
        lappend findings "${design}_$corner.$mode.sdc: OpenSTA read no netlist"
        continue
      }
      set result ""
      set annotated 0
      foreach line [split [string range $text $start end] "\n"] {
        if {[regexp {^views \S+ \S+: OpenSTA reads} $line]} {
          set result $line
        } elseif {[regexp {^views \S+ \S+: \d+ drivers without parasitics} $line]} {
          set annotated 1
          puts $line
        } elseif {[regexp {^views finding: (.*)$} $line -> finding]} {
          set annotated 1
          if {"$design.spef: $finding" ni $findings} {
            lappend findings "$design.spef: $finding"
          }
        } elseif {[regexp -nocase {^(warning|error)} $line]
                  && ![regexp {module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_[A-Z]+ not found} $line]} {
          lappend findings "${design}_$corner.$mode.sdc: $line"
        }
      }
      if {!$annotated} {
        lappend findings "$design.spef: OpenSTA gave no annotation report at $corner $mode"
      }
      if {$result == ""} {
        lappend findings "${design}_$corner.$mode.sdc: OpenSTA gave no slack"
      } else {
        puts $result
      }
    }
  }
  report_findings views $findings
  puts "views: the LEF and [llength $corners] Liberty views carry the [dict size $ports] port bits of the RTL, their timing falls from SS to FF, and [expr {[llength $corners] * [llength $modes]}] SDC files read alone on the one SPEF"

} else {
  error "views: VIEWS_STEP is timing or check, not $::env(VIEWS_STEP)"
}
