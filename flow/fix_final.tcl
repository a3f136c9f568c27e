source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

# the spliced layout is read as DEF, since its wiring was written outside a database
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $lef_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(FIX_DEF)
set ::clock_tree_built 1
read_constraints
check_supply_pins
check_placement

write_db $::env(FIX_FINAL).odb
write_verilog $::env(FIX_FINAL).v
write_layout $::env(FIX_FINAL).gds

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FIX_FINAL).spef
read_spef $::env(FIX_FINAL).spef
report_clock_tree {SS TT FF}
report_worst_paths SS 20
report_worst_hold FF 20
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the fix's own paths: every endpoint that a new net reaches
set handle [open $::env(FIX_CHANGED_NETS)]
set changed [lsearch -all -inline -not -exact [lmap line [split [read $handle] "\n"] {string trim $line}] ""]
close $handle
set fix_nets [get_nets [lsearch -all -inline -glob $changed fix_*]]
foreach corner {SS FF} {
  foreach delay {max min} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -through $fix_nets -group_path_count 100 \
                        -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      puts [format "fix path %s %s %8.1f  %s -> %s" $corner $delay $slack \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
      if {$worst == "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts "fix worst $corner $delay [format %.1f $worst] ps"
  }
}
