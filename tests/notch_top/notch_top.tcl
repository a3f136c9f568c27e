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

# stand-in for the phase modulator
lassign $notch_macro modulator_width modulator_height
set file [open $folder/phase_modulator.lef w]
puts $file "VERSION 5.8 ;
MACRO phase_modulator
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE $modulator_width BY $modulator_height ;
  OBS
    LAYER M1 ;
      RECT 0 0 $modulator_width $modulator_height ;
  END
END phase_modulator
END LIBRARY"
close $file

set file [open $folder/notch_top.v w]
puts $file "module notch_top ();
  $design block ();
  phase_modulator modulator ();
endmodule"
close $file

read_lef $folder/tech.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(BLOCK_LEF)
read_lef $folder/phase_modulator.lef
read_verilog $folder/notch_top.v
link_design notch_top

# the notch corner from the block's overlap geometry
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set master [$db findMaster $design]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set notch_x $block_width
set notch_y $block_height
set overlap_rects 0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] == "OVERLAP"} {
    incr overlap_rects
    if {[$box yMax] == [$master getHeight]} {
      set notch_x [expr {double([$box xMax]) / $dbu}]
    }
    if {[$box xMax] == [$master getWidth]} {
      set notch_y [expr {double([$box yMax]) / $dbu}]
    }
  }
}

set margin 10.8
set die [list 0 0 [expr {$block_width + $modulator_width + 2 * $margin}] [expr {$block_height + $modulator_height + 2 * $margin}]]
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
place_macro -macro_name block -location [list $margin $margin] -exact
set corner_x [expr {$margin + $notch_x}]
set corner_y [expr {$margin + $notch_y}]
place_macro -macro_name modulator -location [list $corner_x $corner_y] -exact -allow_overlap

# open items of this test in the pending list: "notch_top ITEM reason"; rows whose key holds
# a colon are signoff's
set pending [dict create]
set file [open [file join [file dirname [info script]] .. .. signoff pending]]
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

judge "overlap geometry" [expr {$overlap_rects == 2}] "$overlap_rects rectangles describe the L"
set fault [catch {check_placement -verbose} message]
judge "check_placement" [expr {!$fault}] [expr {$fault ? $message : "the stand-in sits in the notch without overlap"}]
set spill_x [expr {$corner_x + $modulator_width - ($margin + $block_width)}]
set spill_y [expr {$corner_y + $modulator_height - ($margin + $block_height)}]
judge "notch size" [expr {$spill_x <= 1e-6 && $spill_y <= 1e-6}] \
  [format "notch %.2f x %.2f um for a %.0f x %.0f um macro" [expr {$block_width - $notch_x}] [expr {$block_height - $notch_y}] $modulator_width $modulator_height]

# the same check must fail once the stand-in reaches one micron into the L
[[ord::get_db_block] findInst modulator] setPlacementStatus PLACED
place_macro -macro_name modulator -location [list [expr {$corner_x - 1.0}] $corner_y] -exact -allow_overlap
set fault [catch {check_placement} message]
judge "overlap found" $fault "a stand-in one micron into the L is [expr {$fault ? {refused} : {accepted}}]"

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
