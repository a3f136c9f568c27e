# The budgets count from the register that sign-off picked for the mean clock arrival in its own
# session of this mode and corner, as its constraints name it, and not from this session's pick.
# Inputs keep the reference pin, and with it the reconvergence credit. For an output the timer
# takes the reference's early edge and a credit, where sign-off takes its late edge (early for
# hold) and none, so the outputs are read with the reference's arrivals as plain numbers. The
# clock must be propagated and the parasitics read before this runs.
proc read_at_signoff_reference {sdc_file signoff_sdc copy_file} {
  set file [open $signoff_sdc]
  set text [read $file]
  close $file
  set references [lsort -unique [lmap {match braced bare} [regexp -all -inline {\-reference_pin \[get_pins (?:\{([^\}]*)\}|(\S+))\]} $text] {
    expr {$braced != "" ? $braced : $bare}
  }]]
  if {[llength $references] != 1} {
    error "timing: $signoff_sdc names [llength $references] reference pins, not one"
  }
  set reference [lindex $references 0]
  if {[llength [get_pins -quiet $reference]] != 1} {
    error "timing: the reference pin $reference is not in the design"
  }

  set file [open $sdc_file]
  set lines [split [read $file] "\n"]
  close $file
  set outputs [list]
  set copy [list]
  foreach line $lines {
    if {[regexp {^set (\w+) \[at_mean_arrival (\S+)\]$} $line -> name clock]} {
      set referenced($name) $clock
      lappend copy "set $name \[list -clock $clock -reference_pin \[get_pins {$reference}\]\]"
    } elseif {[regexp {^set_output_delay \{\*\}\$(\w+)((?: -(?:max|min))?) (-?[0-9.]+) (\S.*)$} $line -> name side delay targets]
              && [info exists referenced($name)]} {
      lappend outputs [list $referenced($name) $side $delay $targets]
    } else {
      lappend copy $line
    }
  }
  if {[llength [lsearch -all -regexp $copy {^\s*set_output_delay .*\$}]] > 0} {
    error "timing: $sdc_file has an output delay on a reference in a form this script does not read"
  }
  set file [open $copy_file w]
  puts $file [join $copy "\n"]
  close $file
  read_checked_sdc $copy_file
  set_propagated_clock [all_clocks]

  set reference_pin [get_pins $reference]
  set late [get_property $reference_pin arrival_max_rise]
  set early [get_property $reference_pin arrival_min_rise]
  foreach output $outputs {
    lassign $output clock side delay targets
    foreach bound [expr {$side == "" ? {max min} : [string range $side 2 end]}] {
      set edge [expr {$bound == "max" ? $late : $early}]
      uplevel #0 [format "set_output_delay -clock %s -%s %.4f %s" $clock $bound [expr {$delay - $edge}] $targets]
    }
  }
  return [list $reference $late $early]
}
