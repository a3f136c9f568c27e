if {[llength $argv] < 1} {
  error "usage: gatesyn tools/synth.tcl NETLIST \[PARAMETER=VALUE ..\]"
}
set netlist [lindex $argv 0]
set parameters [lrange $argv 1 end]
set report_dir [file dirname $netlist]
file mkdir $report_dir

set_thread_count 4

# libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
flow_source $platform_dir/setRC.tcl

# SLVT is priced 30% over its LVT twin, so that it is taken only on paths that need it.
# Register paths keep 5% beyond the constraints for placement, scan and the clock tree.
set_layout_estimate -figures {leak_price 0.3 derate 0.05}

# scan flops, clock gates and synchronizer flops come from the RTL or from the scan
# swap, not from mapping. DFFHQx4 and the falling-edge flops have no scan twin for
# the swap and latches have none at all. The HB delay cells are left to hold repair.
set_dont_use {
  DFFHQx4_* DFFLQ* DHLx* DLLx* DFFASRHQN* SDF* ICG* HB*
  *xp33_ASAP7*
}

# design sources
set design_file [open design.json]
set design [read $design_file]
close $design_file
if {![regexp {"top"\s*:\s*"([^"]+)"} $design -> top]} {
  error "design.json names no top"
}
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list]} {
  error "design.json lists no files"
}
set sources [regexp -all -inline {[^",\s]+} $file_list]
foreach source $sources {
  if {![file exists $source]} {
    error "missing source $source"
  }
}
set top_parameters {}
foreach parameter $parameters {
  lappend top_parameters -G $parameter
}
read_slang -top $top {*}$top_parameters {*}$sources

# registers stay one to one with the RTL, so that the netlist pairs with it
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/func.sdc

# port budgets count from the mean clock arrival at the registers, so the estimate
# of the tree must not shift the ports
set_clock_latency 0 [get_clocks clk]

# The fix sites keep the reserve of a metal-only fix as a path margin into their registers and
# gate enables. gatesyn reads a clock uncertainty on a pin, the flow's form, for the whole clock.
set reserve_ps $::env(SYNTH_RESERVE_PS)
set reserved_registers {}
set reserved_gates {}
if {$reserve_ps > 0} {
  source scripts/fix_site_classes.tcl
  set handle [open $::env(SYNTH_FIX_PATTERNS)]
  set classes [read_fix_site_patterns [read $handle]]
  close $handle
  set members [fix_site_members $classes [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
  dict for {key insts} $members {
    if {[lindex $key 0] eq "gate enables"} {
      lappend reserved_gates {*}$insts
    } else {
      lappend reserved_registers {*}$insts
    }
  }
  set_path_margin -setup $reserve_ps -to $reserved_registers
  set_path_margin -setup $reserve_ps -to [get_pins -of_objects $reserved_gates -filter "name == ENA"]
  puts "reserve: [llength $reserved_registers] registers and [llength $reserved_gates] gates in\
    [dict size $members] groups keep $reserve_ps ps"
}

# an ICG whose enable is constant would otherwise be removed
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] == 0} {
  error "no clock gate found in the RTL"
}
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

# cells are chosen for the switching of the back-off workload, the block's usual
# operating point; the clock gates are the RTL's own, so synthesis adds none
set activity $::env(SYNTH_ACTIVITY)
if {![file exists $activity]} {
  error "no activity dump $activity"
}
read_activity -scope power_dump/tb/dut -clock clk $activity
set_clock_gating -off

# The longest search on the sized cells takes about 4 minutes. At 678.16 ps it gives 0.8% less
# cell area than high effort, which keeps the frozen outline at 54.65% at the floorplan.
set start [clock seconds]
synthesize -effort max -power 1 -stages $report_dir/stages
set elapsed [expr {[clock seconds] - $start}]

# reports
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_checks -path_count 10 > $report_dir/synth_paths.txt
report_checks -path_count 100 -format end > $report_dir/synth_ends.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_power > $report_dir/synth_power.txt
write_register_record $report_dir/synth_registers.tsv

# summary and Vt share
set cell_count 0
set slvt_count 0
set flop_count 0
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr cell_count
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_count
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flop_count
  }
}
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]

# the estimate counts the buffers and wires that layout adds, where report_checks
# takes wires by fan-out alone and leaves high fan-out nets unbuffered
set estimate_file [open $report_dir/synth_estimate.txt]
set estimate [read $estimate_file]
close $estimate_file
set estimate_slacks [regexp -all -inline {slack (-?[0-9.]+)} $estimate]
if {[llength $estimate_slacks] == 0} {
  error "no path slack in synth_estimate.txt"
}
set estimate_wns 1e30
foreach {match slack} $estimate_slacks {
  set estimate_wns [expr {min($estimate_wns, $slack)}]
}
set summary [open $report_dir/synth_summary.txt w]
puts $summary "top $top $parameters"
puts $summary "cells $cell_count"
puts $summary "flops $flop_count"
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "setup_wns_ps %.1f" $estimate_wns]
puts $summary [format "setup_wns_fanout_wires_ps %.1f" [worst_slack -max]]
puts $summary [format "slvt_percent %.2f" $slvt_share]
puts $summary "reserve_ps $reserve_ps"
puts $summary "reserve_registers [llength $reserved_registers]"
puts $summary "reserve_gates [llength $reserved_gates]"
puts $summary "seconds $elapsed"
close $summary

# the specification allows SLVT on at most a quarter of the cells
set slvt_limit 25.0
if {$slvt_share > $slvt_limit} {
  puts stderr [format "SLVT on %.2f%% of cells, over the limit of %.0f%%" $slvt_share $slvt_limit]
  exit 1
}

write_netlist $netlist
