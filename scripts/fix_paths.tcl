source [file join [file dirname [info script]] .. flow setup.tcl]

# the fix's paths on sign-off's extraction, every corner: each endpoint that a new net reaches
read_db $::env(FIX_DB)
set ::clock_tree_built 1
read_constraints
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(FIX_SPEF_DIR)/$corner.spef
}

set handle [open $::env(FIX_CHANGED_NETS)]
set changed [lsearch -all -inline -not -exact [lmap line [split [read $handle] "\n"] {string trim $line}] ""]
close $handle
set fix_nets [get_nets [lsearch -all -inline -glob $changed fix_*]]
if {[llength $fix_nets] == 0} {
  error "fix paths: no new net in $::env(FIX_CHANGED_NETS)"
}

set out [open $::env(FIX_PATHS) w]
puts $out "corner\tcheck\tslack_ps\tstartpoint\tendpoint"
foreach corner {SS TT FF} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -through $fix_nets -group_path_count 200 \
                 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "fix paths: no $check path through the fix at $corner"
    }
    foreach path_end $paths {
      puts $out [format "%s\t%s\t%.1f\t%s\t%s" $corner $check [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
}
close $out
puts "fix paths: written to $::env(FIX_PATHS)"
