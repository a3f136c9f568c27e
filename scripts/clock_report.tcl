source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set sdc_file $::env(CLOCK_SDC)
set netlist $::env(CLOCK_NETLIST)
set spef $::env(CLOCK_SPEF)
set lib_dir $platform_dir/lib/NLDM

# limit on port register clocks against the mean arrival (specification, section Timing budgets)
set port_limit 30.0

# the specification's clock tree targets at this corner. A missed target is named by its
# key in signoff/pending, so that make signoff can tell an open target from a fault.
set targets {
  SS {insertion 370.0 skew 80.0 port_window 20.0 port_mean 347.0}
  TT {insertion 280.0 skew 60.0 port_window 15.0}
  FF {insertion 230.0 skew 50.0 port_window 15.0 sram_advance 20.0 port_mean 197.2}
}
if {![dict exists $targets $corner]} {
  error "clocks: no clock tree targets for corner $corner"
}
set corner_targets [dict get $targets $corner]

set faults [list]
proc fault {text} {
  lappend ::faults $text
}
set misses [list]
proc miss {key text} {
  lappend ::misses [list $key $text]
}

# this corner's Liberty of every flavour that the flow maps to
foreach flavour $lib_flavours {
  set vt [string map {L LVT SL SLVT R RVT} $flavour]
  foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $part $vt $corner]
  }
}
# the SRAM has a typical view only, which the SDC derates
read_liberty $lib_dir/$sram_master.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $lef_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef

read_verilog $netlist
link_design $design

# a cell with pins and no Liberty would drop its arcs from the tree
set unmapped [dict create]
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] in {NULL ""} && [llength [get_pins -of_objects $inst]] > 0} {
    dict incr unmapped [get_property $inst ref_name]
  }
}
dict for {master count} $unmapped {
  fault "$count instances of $master have no Liberty at $corner"
}

read_spef $spef
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]

if {[llength [all_clocks]] != 1} {
  error "clocks: expected one clock in $sdc_file, found [llength [all_clocks]]"
}
set clock [lindex [all_clocks] 0]
set clock_name [get_property $clock name]
set period [get_property $clock period]

# sram instances by their layout master
set block_masters [list]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}
proc is_sram {inst} {
  return [expr {[get_property $inst ref_name] in $::block_masters}]
}

# rising-edge arrival midway between early and late, as the port budgets count it. The timer
# names the edge that each arrival comes from, so an arrival of the falling edge, which a
# half-period test cannot tell from a long insertion delay, gives none.
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_clock_pin {inst} {
  return [lindex [get_pins -of_objects $inst -filter "is_register_clock == 1"] 0]
}

# walk the tree from the clock source through buffers, inverters and clock gates. Each pin
# takes the region of the trunk head above it, and each cell keeps the cells and pins it drives.
set heads {west arm phase tables east}
set tree_cells [dict create]
set tree_pins [dict create]
set flop_pins [dict create]
set sram_pins [dict create]
set pin_regions [dict create]
set loads [dict create]
set parents [dict create]
set nets [lmap source [get_property $clock sources] {list [get_nets [get_full_name $source]] none ""}]
set seen [dict create]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net region parent
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name $pin]
    set inst [get_cells -of_objects $pin]
    if {[get_property $pin direction] != "input"} {
      dict set tree_pins $name $pin
      continue
    }
    dict set pin_regions $name $region
    if {$parent != ""} {
      dict lappend loads $parent [list [get_full_name $inst] $name]
      dict set parents [get_full_name $inst] $parent
    }
    if {[is_sram $inst]} {
      dict set tree_pins $name $pin
      dict set sram_pins $name $pin
    } elseif {[get_property $inst is_clock_gate] || [get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      dict set tree_pins $name $pin
      dict incr tree_cells [get_property $inst ref_name]
      set below $region
      if {[regexp {^clock_trunk_([a-z]+)} [get_full_name $inst] -> head] && $head in $heads} {
        set below $head
      }
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        lappend nets [list [get_nets -of_objects $output] $below [get_full_name $inst]]
      }
    } elseif {[get_property $pin is_register_clock]} {
      dict set tree_pins $name $pin
      dict set flop_pins $name $pin
    } else {
      fault "the clock reaches $name, which is no clock pin ([get_property $inst ref_name])"
    }
  }
}

# every register must hang on the tree
set outside 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {![is_sram $inst] && ![dict exists $flop_pins [get_full_name $pin]]} {
    incr outside
    if {$outside <= 5} {
      fault "register clock [get_full_name $pin] is not reached through the clock tree"
    }
  }
}
if {$outside > 5} {
  fault "[expr {$outside - 5}] more register clocks are not reached through the clock tree"
}
if {[dict size $flop_pins] == 0 || [dict size $sram_pins] == 0} {
  error "clocks: the tree of $clock_name reaches [dict size $flop_pins] flops and [dict size $sram_pins] SRAMs"
}

# every net of the tree must carry extracted parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach text [split $annotation "\n"] {
  if {[regexp {^\s*$|^Found \d+ (partially )?unannotated drivers\.$} $text]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $text -> name]} {
    fault "parasitics: unparsed line of the annotation report: $text"
  } elseif {[dict exists $tree_pins $name]} {
    fault "parasitics: the clock net driven by $name has none in $spef"
  }
}

set arrivals [dict create]
set missing [list]
dict for {name pin} [dict merge $flop_pins $sram_pins] {
  set time [arrival $pin]
  if {$time != ""} {
    dict set arrivals $name $time
  } else {
    lappend missing $pin
  }
}
foreach pin [lrange $missing 0 9] {
  fault "no rising clock edge at [get_full_name $pin]"
}
if {[llength $missing] > 10} {
  fault "no rising clock edge at [expr {[llength $missing] - 10}] more clock pins"
}

# port registers take a data input or drive an output. rst_n is asynchronous and
# scan_en is held by case analysis in both modes, so neither makes one.
set data_inputs [list]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni [list rst_n scan_en {*}[lmap source [get_property $clock sources] {get_full_name $source}]]} {
    lappend data_inputs $port
  }
}
set data_pins [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set port_pins [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  if {[dict exists $data_pins [get_full_name $pin]]} {
    set clock_pin [register_clock_pin [get_cells -of_objects $pin]]
    dict set port_pins [get_full_name $clock_pin] $clock_pin
  }
}
set input_registers [dict size $port_pins]
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  set clock_pin [register_clock_pin [get_cells -of_objects $pin]]
  if {$clock_pin != ""} {
    dict set port_pins [get_full_name $clock_pin] $clock_pin
  }
}
set output_registers [expr {[dict size $port_pins] - $input_registers}]
if {$input_registers == 0 || $output_registers == 0} {
  fault "port registers: $input_registers found on inputs, $output_registers more on outputs"
}

# min, mean, max and skew of a group of clock pins
proc spread {names} {
  set times [list]
  foreach name $names {
    if {![dict exists $::arrivals $name]} {
      return ""
    }
    lappend times [dict get $::arrivals $name]
  }
  if {[llength $times] == 0} {
    return ""
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list [llength $times] $low [mean $times] $high [expr {$high - $low}]]
}

set report [list]
proc line {text} {
  lappend ::report $text
}
proc figure {name value} {
  lappend ::figures [format "FIGURE %s_%s_%s %.1f" $name $::mode $::corner $value]
}
set figures [list]

line "clock report $mode $corner: $netlist with $spef, $sdc_file, propagated clock $clock_name at [format %.1f $period] ps"
line [format "tree: %d flops, %d SRAMs, %d pins, cells %s" [dict size $flop_pins] [dict size $sram_pins] \
  [dict size $tree_pins] [join [lmap {master count} $tree_cells {string cat $master " " $count}] ", "]]
line ""
set spare_flops [lsearch -all -inline -regexp [dict keys $flop_pins] {^spare_\d+_flop_}]
line [format "%-16s %6s %9s %9s %9s %9s" group pins min_ps mean_ps max_ps skew_ps]
foreach {label key names} [list \
    "flops" clock [dict keys $flop_pins] \
    "port registers" port_clock [dict keys $port_pins] \
    "spare flops" spare_clock $spare_flops \
    "sram clocks" sram_clock [dict keys $sram_pins]] {
  if {$key == "spare_clock" && [llength $names] == 0} {
    line "spare flops: none"
    continue
  }
  set values [spread $names]
  if {$values == ""} {
    fault "$label: no arrival measured"
    continue
  }
  lassign $values count low average high skew
  line [format "%-16s %6d %9.1f %9.1f %9.1f %9.1f" $label $count $low $average $high $skew]
  figure ${key}_latency_min_ps $low
  figure ${key}_latency_mean_ps $average
  figure ${key}_latency_max_ps $high
  figure ${key}_skew_ps $skew
}

# insertion and skew over every register, spare flops included
set flop_values [spread [dict keys $flop_pins]]
set design_values [spread [lsearch -all -inline -not -regexp [dict keys $flop_pins] {^spare_\d+_flop_}]]
if {$flop_values != "" && $design_values != ""} {
  lassign $flop_values count low average high skew
  set design_skew [lindex $design_values 4]
  figure design_clock_skew_ps $design_skew
  set insertion_target [dict get $corner_targets insertion]
  set skew_target [dict get $corner_targets skew]
  line [format "targets: insertion %.1f ps against %.0f ps, skew %.1f ps against %.0f ps (%.1f ps without the spare flops)" \
    $average $insertion_target $skew $skew_target $design_skew]
  if {$average > $insertion_target} {
    miss clock-insertion [format "mean arrival over the registers %.1f ps, over the target of %.0f ps" $average $insertion_target]
  }
  if {$skew > $skew_target} {
    if {$design_skew > $skew_target} {
      miss clock-skew [format "skew over the registers %.1f ps, over the target of %.0f ps (%.1f ps without the spare flops)" \
        $skew $skew_target $design_skew]
    } else {
      miss spare-clock-skew [format "skew over the registers %.1f ps with the spare flops, over the target of %.0f ps (%.1f ps without them)" \
        $skew $skew_target $design_skew]
    }
  }
}

# port registers against their own mean and against the mean of every flop, from which
# the port budgets count
set port_values [spread [dict keys $port_pins]]
if {$flop_values != "" && $port_values != ""} {
  set flop_mean [lindex $flop_values 2]
  set port_mean [lindex $port_values 2]
  set own_worst ""
  set flop_worst ""
  dict for {name pin} $port_pins {
    set time [dict get $arrivals $name]
    if {$own_worst == "" || abs($time - $port_mean) > [lindex $own_worst 0]} {
      set own_worst [list [expr {abs($time - $port_mean)}] $name]
    }
    if {$flop_worst == "" || abs($time - $flop_mean) > [lindex $flop_worst 0]} {
      set flop_worst [list [expr {abs($time - $flop_mean)}] $name]
    }
  }
  line ""
  line [format "port registers: %d on inputs, %d more on outputs, limit %.0f ps" $input_registers $output_registers $port_limit]
  line [format "  %.1f ps from their own mean of %.1f ps, at %s" [lindex $own_worst 0] $port_mean [lindex $own_worst 1]]
  line [format "  %.1f ps from the mean of all flops of %.1f ps, at %s" [lindex $flop_worst 0] $flop_mean [lindex $flop_worst 1]]
  figure port_offset_ps [lindex $own_worst 0]
  figure port_offset_from_flops_ps [lindex $flop_worst 0]
  foreach {worst reference} [list $own_worst "their own mean" $flop_worst "the mean of all flops"] {
    if {[lindex $worst 0] > $port_limit} {
      fault [format "port register %s is %.1f ps from %s, over %.0f ps" [lindex $worst 1] [lindex $worst 0] $reference $port_limit]
    }
  }
  # a parent balanced to release 3.2 keeps its balance within 5 ps
  if {[dict exists $corner_targets port_mean] && abs($port_mean - [dict get $corner_targets port_mean]) > 5.0} {
    miss port-clock-mean [format "port registers' mean %.1f ps, more than 5 ps from release 3.2's %.1f ps" \
      $port_mean [dict get $corner_targets port_mean]]
  }
  set window_target [dict get $corner_targets port_window]
  if {[lindex $own_worst 0] > $window_target} {
    miss port-clock-window [format "port register %s is %.1f ps from their mean, over the target of %.0f ps" \
      [lindex $own_worst 1] [lindex $own_worst 0] $window_target]
  }
}

# flops by the trunk head above them; a tree without the trunk has the one region none
line ""
line [format "%-16s %6s %9s %9s %9s %9s" region flops min_ps mean_ps max_ps skew_ps]
set regions [dict create]
foreach name [dict keys $flop_pins] {
  if {[lsearch -exact $spare_flops $name] < 0} {
    dict lappend regions [dict get $pin_regions $name] $name
  }
}
foreach region [concat $heads none] {
  if {![dict exists $regions $region]} {
    continue
  }
  set values [spread [dict get $regions $region]]
  if {$values == ""} {
    fault "region $region: no arrival measured"
    continue
  }
  lassign $values count low average high skew
  line [format "%-16s %6d %9.1f %9.1f %9.1f %9.1f" $region $count $low $average $high $skew]
  figure region_${region}_latency_mean_ps $average
}

# Clock cells above the spare gates whose every sink is a spare gate or another such cell serve
# the spares alone. Release 3.1 had 17 such buffers, which is the limit. Cells behind a spare
# gate are counted apart.
set spare_cell_limit 17
proc behind_spare_gate {inst} {
  while {[dict exists $::parents $inst]} {
    set inst [dict get $::parents $inst]
    if {[regexp {^spare_gate_\d+$} $inst]} {
      return 1
    }
  }
  return 0
}
proc serves_spares_alone {inst} {
  global loads spare_alone
  if {[dict exists $spare_alone $inst]} {
    return [dict get $spare_alone $inst]
  }
  set alone 1
  foreach load [dict get $loads $inst] {
    lassign $load cell pin
    if {[regexp {^spare_gate_\d+$} $cell] || [regexp {^spare_\d+_flop_} $cell]} {
      continue
    }
    if {![dict exists $loads $cell] || ![serves_spares_alone $cell]} {
      set alone 0
    }
  }
  dict set spare_alone $inst $alone
  return $alone
}
set spare_alone [dict create]
set spare_cells [list]
set behind [list]
foreach inst [dict keys $loads] {
  if {[regexp {^spare_gate_\d+$} $inst]} {
    continue
  }
  if {[behind_spare_gate $inst]} {
    lappend behind $inst
  } elseif {[serves_spares_alone $inst]} {
    lappend spare_cells $inst
  }
}
line [format "clock cells that serve spare gates alone: %d, limit %d%s" [llength $spare_cells] $spare_cell_limit \
  [expr {[llength $spare_cells] ? " ([join [lsort $spare_cells] {, }])" : ""}]]
line "clock cells behind the spare gates: [llength $behind]"
figure spare_only_clock_cells [llength $spare_cells]
if {[llength $spare_cells] >= $spare_cell_limit} {
  fault "[llength $spare_cells] clock cells serve spare gates alone, release 3.1 had $spare_cell_limit"
}

# sram clock advance over the registers that drive each SRAM's inputs
line ""
line [format "%-34s %9s %9s %11s %10s" sram clock_ps registers register_ps advance_ps]
set advances [list]
foreach name [lsort [dict keys $sram_pins]] {
  set inst [get_cells -of_objects [dict get $sram_pins $name]]
  set inputs [list]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[regexp {^(addr_in|ce_in|we_in|wd_in)} [get_property $pin name]]} {
      lappend inputs $pin
    }
  }
  set registers [dict create]
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_port]} {
      fault "$name: input port [get_full_name $pin] reaches the SRAM inputs unregistered"
      continue
    }
    set clock_pin [register_clock_pin [get_cells -of_objects $pin]]
    if {$clock_pin != "" && [dict exists $flop_pins [get_full_name $clock_pin]]} {
      dict set registers [get_full_name $clock_pin] 1
    }
  }
  set register_values [spread [dict keys $registers]]
  if {$register_values == "" || ![dict exists $arrivals $name]} {
    fault "$name: no address registers or no clock arrival"
    continue
  }
  set register_mean [lindex $register_values 2]
  set advance [expr {$register_mean - [dict get $arrivals $name]}]
  lappend advances $advance
  set label [get_full_name $inst]
  if {[regexp {lane_path\[(\d+)\]\.(main|peak)_table} $label -> lane branch]} {
    set label ${branch}_$lane
  } else {
    set label [regsub -all {[^A-Za-z0-9]+} $label _]
  }
  line [format "%-34s %9.1f %9d %11.1f %10.1f" [get_full_name $inst] [dict get $arrivals $name] \
    [dict size $registers] $register_mean $advance]
  figure sram_clock_advance_${label}_ps $advance
  if {$advance < 0} {
    fault [format "%s: the SRAM clock is %.1f ps late on its address registers" [get_full_name $inst] [expr {-$advance}]]
  }
}
if {[llength $advances] > 0} {
  figure sram_clock_advance_min_ps [tcl::mathfunc::min {*}$advances]
  figure sram_clock_advance_mean_ps [mean $advances]
  if {[dict exists $corner_targets sram_advance] && [tcl::mathfunc::min {*}$advances] < [dict get $corner_targets sram_advance]} {
    miss sram-clock-advance [format "least SRAM clock advance %.1f ps, under the target of %.0f ps" \
      [tcl::mathfunc::min {*}$advances] [dict get $corner_targets sram_advance]]
  }
}

# liberty max_transition of a cell pin, else the library default, in ps
set liberty_limits [dict create]
proc liberty_limit {lib_cell pin_name} {
  set key "[get_property $lib_cell name]/$pin_name"
  if {[dict exists $::liberty_limits $key]} {
    return [dict get $::liberty_limits $key]
  }
  set path [get_property $lib_cell filename]
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "slew: no time unit in $path"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  set cell_name [get_property $lib_cell name]
  if {![regexp -indices "\\ycell\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $cell_name]\"?\\s*\\)" $text cell_start]} {
    error "slew: no cell $cell_name in $path"
  }
  set cell_text [string range $text [lindex $cell_start 1] end]
  if {[regexp -indices {\n\s*cell\s*\(} $cell_text next_cell]} {
    set cell_text [string range $cell_text 0 [lindex $next_cell 0]]
  }
  set pin_pattern "\\y(pin|bus)\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} [regsub {\[\d+\]$} $pin_name {}]]\"?\\s*\\)"
  if {![regexp -indices $pin_pattern $cell_text pin_start]} {
    error "slew: no pin $pin_name of $cell_name in $path"
  }
  set pin_text [string range $cell_text [lindex $pin_start 1] end]
  if {[regexp -indices {\y(pin|bus)\s*\(} $pin_text next_pin]} {
    set pin_text [string range $pin_text 0 [lindex $next_pin 0]]
  }
  if {[regexp {\ymax_transition\s*:\s*([0-9.eE+-]+)} $pin_text -> limit]} {
  } elseif {[regexp {\ydefault_max_transition\s*:\s*([0-9.eE+-]+)} $text -> limit]} {
  } else {
    error "slew: neither $cell_name/$pin_name nor its library in $path gives a max_transition"
  }
  dict set ::liberty_limits $key [expr {$limit * $scale}]
  return [dict get $::liberty_limits $key]
}

# limits that the SDC puts on the clock tree, besides Liberty's
set sdc_limits [list]
set channel [open $sdc_file]
foreach sdc_line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(.*)$} $sdc_line -> arguments]} {
    if {![regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $arguments -> value]} {
      error "slew: no value in the SDC line '$sdc_line'"
    }
    if {[string match *-data_path* $arguments] || [regexp {get_(ports|pins|cells)} $arguments]} {
      lappend sdc_limits [list $sdc_line ""]
    } else {
      lappend sdc_limits [list $sdc_line $value]
    }
  }
}
close $channel

line ""
if {[llength $sdc_limits] == 0} {
  line "slew: $sdc_file sets no set_max_transition, so the limits are Liberty's max_transition"
  set sdc_limit ""
} else {
  set values [lsearch -all -inline -not [lmap item $sdc_limits {lindex $item 1}] ""]
  set sdc_limit [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
  foreach item $sdc_limits {
    line "slew: $sdc_file sets '[string trim [lindex $item 0]]'"
  }
  line "slew: the tree pins are held to the least of Liberty's max_transition and [expr {$sdc_limit eq "" ? "the timer's own SDC limits" : "$sdc_limit ps"}]"
}

set classes [dict create]
dict for {name pin} $tree_pins {
  set inst [get_cells -of_objects $pin]
  if {[dict exists $sram_pins $name]} {
    set class "sram clocks"
  } elseif {[dict exists $flop_pins $name]} {
    set class "flop clocks"
  } elseif {[get_property $inst is_clock_gate]} {
    set class "clock gates"
  } else {
    set class "buffers"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0 || $slew > 1e6} {
    fault "no slew at $name ($slew)"
    continue
  }
  set limit [liberty_limit [get_property $inst liberty_cell] [get_property $pin name]]
  if {$sdc_limit != ""} {
    set limit [expr {min($limit, $sdc_limit)}]
  }
  dict lappend classes $class [list [expr {$limit - $slew}] $slew $limit $name]
}
line [format "%-12s %6s %9s %9s  %s" class pins slew_ps limit_ps "worst pin"]
set worst_slew 0.0
set least_margin ""
set slew_faults [list]
foreach class {buffers "clock gates" "sram clocks" "flop clocks"} {
  if {![dict exists $classes $class]} {
    fault "slew: no pins of $class in the tree"
    continue
  }
  set entries [dict get $classes $class]
  set slowest [lindex [lsort -real -decreasing -index 1 $entries] 0]
  set tightest [lindex [lsort -real -index 0 $entries] 0]
  line [format "%-12s %6d %9.1f %9.1f  %s" $class [llength $entries] [lindex $slowest 1] [lindex $slowest 2] [lindex $slowest 3]]
  set worst_slew [expr {max($worst_slew, [lindex $slowest 1])}]
  if {$least_margin == "" || [lindex $tightest 0] < $least_margin} {
    set least_margin [lindex $tightest 0]
  }
  foreach entry $entries {
    lassign $entry margin slew limit name
    if {$margin < 0} {
      lappend slew_faults [format "slew %.1f ps at %s over its limit of %.1f ps" $slew $name $limit]
    }
  }
}
foreach text [lrange $slew_faults 0 9] {
  fault $text
}
if {[llength $slew_faults] > 10} {
  fault "[expr {[llength $slew_faults] - 10}] more clock pins over their slew limit"
}
figure clock_slew_ps $worst_slew
if {$least_margin != ""} {
  figure clock_slew_margin_ps $least_margin
}

# the timer's own limit check, which also applies every SDC limit, must agree
with_output_to_variable violators {report_check_types -max_slew -violators}
set timer_faults 0
foreach text [split $violators "\n"] {
  if {![string match *VIOLATED* $text]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+(?:[\^v]\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $text -> name limit slew slack]} {
    fault "slew: unparsed line of the timer's limit check: $text"
  } elseif {[dict exists $tree_pins $name] && [incr timer_faults] <= 10} {
    fault "slew: the timer finds $slew ps at $name over its limit of $limit ps"
  }
}
if {$timer_faults > 10} {
  fault "slew: the timer finds [expr {$timer_faults - 10}] more clock pins over their limit"
}

# report and verdict
if {[llength $faults] > 0 || [llength $misses] > 0} {
  line ""
  foreach text $faults {
    line "FAIL $text"
  }
  foreach item $misses {
    line "MISS [lindex $item 0]: $mode $corner, [lindex $item 1]"
  }
}
set verdict [expr {[llength $faults] > 0 ? "FAIL" : ([llength $misses] > 0 ? "MISS" : "PASS")}]
set row [list $mode $corner]
foreach key {clock_latency_mean_ps clock_skew_ps port_offset_ps port_offset_from_flops_ps sram_clock_advance_min_ps clock_slew_ps} {
  set found [lsearch -inline -glob $figures "FIGURE ${key}_${mode}_${corner} *"]
  lappend row [expr {$found eq "" ? "-" : [lindex $found end]}]
}
set report [linsert $report 1 [format "TABLE %-6s %-6s %10s %8s %11s %12s %11s %8s %s" {*}$row $verdict]]
lappend report {*}$figures
if {[llength $faults] > 0} {
  lappend report "CLOCKS FAIL $mode $corner: [llength $faults] fault(s)"
} elseif {[llength $misses] > 0} {
  lappend report "CLOCKS MISS $mode $corner: [join [lsort -unique [lmap item $misses {lindex $item 0}]] { }]"
} else {
  lappend report "CLOCKS PASS $mode $corner"
}
set channel [open $::env(CLOCK_REPORT) w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]
if {[llength $faults] > 0} {
  exit 1
}
