source [file join [file dirname [info script]] .. .. flow config.tcl]
set folder $::env(NOTCH_DIR)
file mkdir $folder

# the kit's technology LEF has its overlap layer commented out, so the test reads a copy with it
set file [open $platform_dir/lef/asap7_tech_1x_201209.lef]
set tech [read $file]
close $file
set tech [regsub -line {^#(LAYER OVERLAP)$\n#(  TYPE OVERLAP ;)$\n#(END OVERLAP)$} $tech "\\1\n\\2\n\\3"]
if {![regexp -line {^LAYER OVERLAP$} $tech]} {
  error "notch top: the technology LEF has no overlap layer to enable"
}
set file [open $folder/tech.lef w]
puts -nonewline $file $tech
close $file

read_lef $folder/tech.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(BLOCK_LEF)

# the notch corner from the block's overlap geometry
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master == "NULL"} {
  error "notch top: $::env(BLOCK_LEF) holds no macro $design"
}
set block_width [$master getWidth]
set block_height [$master getHeight]
set notch_x $block_width
set notch_y $block_height
set overlap_rects 0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] == "OVERLAP"} {
    incr overlap_rects
    if {[$box yMax] == $block_height} {
      set notch_x [$box xMax]
    }
    if {[$box xMax] == $block_width} {
      set notch_y [$box yMax]
    }
  }
}
proc um {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

# stand-in for the phase modulator, exactly the size of the notch
set notch_width [expr {$block_width - $notch_x}]
set notch_height [expr {$block_height - $notch_y}]
set file [open $folder/phase_modulator.lef w]
puts $file "VERSION 5.8 ;
MACRO phase_modulator
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE [um $notch_width] BY [um $notch_height] ;
  OBS
    LAYER M1 ;
      RECT 0 0 [um $notch_width] [um $notch_height] ;
  END
END phase_modulator
END LIBRARY"
close $file
read_lef $folder/phase_modulator.lef

set file [open $folder/notch_top.v w]
puts $file "module notch_top ();
  $design block ();
  phase_modulator modulator ();
endmodule"
close $file
read_verilog $folder/notch_top.v
link_design notch_top

set margin 10.8
set die [list 0 0 [expr {[um $block_width] + 2 * $margin}] [expr {[um $block_height] + 2 * $margin}]]
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
place_macro -macro_name block -location [list $margin $margin] -exact
set corner_x [expr {$margin + [um $notch_x]}]
set corner_y [expr {$margin + [um $notch_y]}]
set modulator [[ord::get_db_block] findInst modulator]

# open items of this test in the pending list: "notch_top ITEM reason"; rows whose key holds
# a colon are signoff's
set pending_file [file join [file dirname [info script]] .. .. signoff pending]
if {[info exists ::env(NOTCH_PENDING)]} {
  set pending_file $::env(NOTCH_PENDING)
}
set pending [dict create]
set file [open $pending_file]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  if {![regexp {^\s*(\S+)(.*)$} $line -> owner rest] || [string match #* $owner] || [string first : $owner] >= 0
      || $owner != "notch_top"} {
    continue
  }
  if {![regexp {^\s+(\S+)\s+(\S.*)$} $rest -> item reason]} {
    error "notch top: pending row $number needs an item and a reason: $line"
  }
  dict set pending $item [string trim $reason]
}
close $file

set passed 0
set failed 0
set opened 0
set outcomes [dict create]
proc judge {name ok detail} {
  global passed failed opened pending outcomes
  set item [string map {" " _} $name]
  if {$ok} {
    incr passed
    dict set outcomes $item pass
    puts "PASS $name: $detail"
  } elseif {[dict exists $pending $item]} {
    incr opened
    dict set outcomes $item open
    puts "OPEN $name: $item: [dict get $pending $item]"
    puts "  $detail"
  } else {
    incr failed
    dict set outcomes $item fail
    puts "FAIL $name: $detail"
  }
}

# places the stand-in and runs the placement check; returns {error-free, message, faults that
# name the stand-in}. The check writes its report only when it finds a fault.
proc try_placement {x y report} {
  global modulator
  file delete $report
  $modulator setPlacementStatus PLACED
  place_macro -macro_name modulator -location [list $x $y] -exact -allow_overlap
  set fault [catch {check_placement -verbose -report_file_name $report} message]
  set named 0
  if {[file exists $report]} {
    set file [open $report]
    set named [regexp -all {"name":\s*"modulator"} [read $file]]
    close $file
  }
  return [list [expr {!$fault}] $message $named]
}

judge "overlap geometry" [expr {$overlap_rects == 2}] "$overlap_rects rectangles describe the L"
set tolerance 1
set half_ok [expr {abs($notch_width - $notch_fraction * $block_width) <= $tolerance
  && abs($notch_height - $notch_fraction * $block_height) <= $tolerance}]
judge "notch size" $half_ok [format "notch %.3f x %.3f um of the %.3f x %.3f um box, %s of it each way, taken as the stand-in's size" \
  [um $notch_width] [um $notch_height] [um $block_width] [um $block_height] $notch_fraction]

lassign [try_placement $corner_x $corner_y $folder/exact.rpt] clean message named
set box [$modulator getBBox]
set expected [list [expr {round(($margin * $dbu) + $notch_x)}] [expr {round(($margin * $dbu) + $notch_y)}] \
  [expr {round(($margin * $dbu) + $block_width)}] [expr {round(($margin * $dbu) + $block_height)}]]
set placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
judge "stand-in placed" [expr {$placed == $expected && $notch_width > 0 && $notch_height > 0}] \
  [format "the stand-in covers (%.3f, %.3f) to (%.3f, %.3f)" {*}[lmap value $placed {um $value}]]
set exact_ok [expr {$clean && ![file exists $folder/exact.rpt]}]
judge "check_placement" $exact_ok [expr {$exact_ok ? "the stand-in fills the notch without overlap"
  : "the exact placement is refused: $message, $named fault(s) name the stand-in"}]

# the same check must refuse the stand-in one micron into the L, with a report naming it
foreach {side dx dy} {west -1.0 0.0 south 0.0 -1.0} {
  lassign [try_placement [expr {$corner_x + $dx}] [expr {$corner_y + $dy}] $folder/$side.rpt] clean message named
  set refused [expr {!$clean && $named > 0}]
  if {$refused} {
    set detail "a stand-in one micron $side into the L is refused, $named fault(s) in $folder/$side.rpt"
  } elseif {$clean} {
    set detail "a stand-in one micron $side into the L is accepted"
  } else {
    set detail "the check stopped without a report that names the stand-in: $message"
  }
  judge "overlap found $side" $refused $detail
}

# a row under which nothing fails must be removed
dict for {item reason} $pending {
  if {![dict exists $outcomes $item]} {
    incr failed
    puts "FAIL pending notch_top $item: the test has no such item"
  } elseif {[dict get $outcomes $item] == "pass"} {
    incr failed
    puts "FAIL pending notch_top $item: the item passes, so its row must be removed"
  }
}
if {$opened > 0} {
  puts "$opened open in the pending list"
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
