source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $thread_count
set corners {SS TT FF}

if {$::env(VIEWS_STEP) == "timing"} {
  # one corner is loaded a session, because a view written with all three loaded took the
  # slow corner's minimum period
  set corner $::env(VIEW_CORNER)
  define_corners $corner
  foreach flavour $lib_flavours {
    set vt [string map {L LVT SL SLVT R RVT} $flavour]
    foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $part $vt $corner]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/$sram_master.lib

  read_db $::env(VIEW_DB)
  set text [captured [list read_spef $::env(VIEW_SPEF)]]
  set findings [lsearch -all -inline -regexp [split $text "\n"] {^\[(WARNING|ERROR)}]

  # every net with a load has parasitics (unused SRAM outputs and full-adder carries have no load)
  set text [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $text -> count pins partial]} {
    lappend findings "no parasitic annotation report read"
  } else {
    set unannotated [list]
    foreach name [split [string trim $pins] "\n"] {
      set name [string trim $name]
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {[llength $net] != 1
          || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
      }
    }
    if {[llength $unannotated] > 0 || $partial > 0} {
      lappend findings "[llength $unannotated] nets with loads lack parasitics, such as that of [lindex $unannotated 0], and $partial in part"
    } else {
      puts "views $corner: $count drivers without parasitics, each on a net without load"
    }
  }
  report_findings "parasitics $::env(VIEW_SPEF)" $findings

  set ::clock_tree_built 1
  read_checked_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  puts [format "views %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [worst_slack -max] [worst_slack -min]]

  write_timing_model -library_name ${design}_$corner $::env(VIEW_LIBERTY)

} elseif {$::env(VIEWS_STEP) == "check"} {
  set views $::env(VIEWS_DIR)
  set work $::env(VIEWS_WORK)
  file mkdir $work
  define_corners {*}$corners

  # every view present
  set findings [list]
  set names [list $design.gds $design.v $design.spef $design.lef $design.func.sdc $design.shift.sdc]
  foreach corner $corners {
    lappend names ${design}_$corner.lib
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

  # timing views
  foreach corner $corners {
    set text [captured [list read_liberty -corner $corner $views/${design}_$corner.lib]]
    foreach line [lsearch -all -inline -regexp [split $text "\n"] {^\[(WARNING|ERROR)}] {
      lappend findings "${design}_$corner.lib: $line"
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
  report_findings views $findings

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
  puts "views: the LEF and [llength $corners] Liberty views carry the [dict size $ports] port bits of the RTL, and their timing falls from SS to FF"

} else {
  error "views: VIEWS_STEP is timing or check, not $::env(VIEWS_STEP)"
}
