set threads [thread_count]
source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count $threads

set corner $::env(RESERVE_CORNER)
set out_dir $::env(RESERVE_DIR)
set reserve $::env(RESERVE_PS)
set wire_um $::env(RESERVE_WIRE_UM)
file mkdir $out_dir

# typical input slew of the block's logic, from the fix-site session
set handle [open $::env(RESERVE_SLEW_FILE)]
if {[scan [read $handle] {%f %d} slew pins] != 2 || $slew <= 0} {
  error "reserve: no slew in $::env(RESERVE_SLEW_FILE)"
}
close $handle

# the signal wire of the estimates, and the clock and derates of the block
set handle [open $platform_dir/setRC.tcl]
set text [read $handle]
close $handle
if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text -> wire_r wire_c]} {
  error "reserve: no set_wire_rc -signal in $platform_dir/setRC.tcl"
}
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
if {![regexp -line {^\s*create_clock\s.*-period\s+([0-9.]+)} $text -> period]} {
  error "reserve: no clock period in $::env(SDC)"
}
foreach delay {cell_delay net_delay} {
  if {![regexp -line "^\\s*set_timing_derate\\s+-late\\s+(\[0-9.\]+)\\s+-$delay\\s*\$" $text -> late($delay)]} {
    error "reserve: no late $delay derate in $::env(SDC)"
  }
}

# spare kinds: master and inputs
set spares [dict create]
set handle [open $::env(RESERVE_SPARES)]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] kind master inputs
  dict set spares $kind [list $master $inputs]
}
close $handle
set driver_kind $::env(RESERVE_DRIVER)
set judged $::env(RESERVE_KINDS)
if {[llength $judged] == 0} {
  error "reserve: no spare kind to judge"
}
foreach kind [concat $driver_kind $judged] {
  if {![dict exists $spares $kind]} {
    error "reserve: no spare kind $kind in $::env(RESERVE_SPARES)"
  }
}

# side inputs that pass the tested input through: the value of an input paired with it, and
# of the other pair
set passing {
  inv {{} {} {}} buf {{} {} {}} nand2 {1 {} {{A B}}} nor2 {0 {} {{A B}}} xor2 {0 {} {{A B}}}
  aoi22 {1 0 {{A1 A2} {B1 B2}}} oai22 {0 1 {{A1 A2} {B1 B2}}}
}

proc connections {kind tested net} {
  global spares passing
  if {![dict exists $passing $kind]} {
    error "reserve: no side inputs known for spare kind $kind"
  }
  lassign [dict get $passing $kind] same other pairs
  set pins [list ".$tested\($net\)"]
  foreach input [lindex [dict get $spares $kind] 1] {
    if {$input eq $tested} {
      continue
    }
    set value $other
    foreach pair $pairs {
      if {$input in $pair && $tested in $pair} {
        set value $same
      }
    }
    lappend pins ".$input\([expr {$value ? "high" : "low"}]\)"
  }
  return $pins
}

set endpoints {
  register {SDFHx1_ASAP7_75t_L D {.SE(low) .SI(low) .QN()}}
  gate {ICGx1_ASAP7_75t_L ENA {.SE(low) .GCLK()}}
}
set arrangements [list [list $wire_um 0] [list 0 $wire_um] [list $wire_um $wire_um]]
set driver_master [lindex [dict get $spares $driver_kind] 0]
set driver_input [lindex [dict get $spares $driver_kind] 1 0]

# one base path and one fixed path a case: the driver straight into the endpoint, and the driver
# through a spare into the endpoint with the wire between them
set cases {}
set ports {}
set wires {}
set body {}
set index 0
dict for {kind spare} $spares {
  lassign $spare master inputs
  foreach tested $inputs {
    dict for {endpoint capture} $endpoints {
      lassign $capture capture_master capture_pin capture_rest
      foreach arrangement $arrangements {
        lassign $arrangement wire_in wire_out
        lappend ports base_in_$index fix_in_$index
        lappend wires base_$index fix_in_wire_$index fix_out_wire_$index
        set rest [join $capture_rest {, }]
        set base_inputs [join [connections $driver_kind $driver_input base_in_$index] {, }]
        set fix_inputs [join [connections $driver_kind $driver_input fix_in_$index] {, }]
        set spare_inputs [join [connections $kind $tested fix_in_wire_$index] {, }]
        lappend body "  $driver_master base_driver_$index ($base_inputs, .Y(base_$index));"
        lappend body "  $capture_master base_end_$index (.CLK(clk), .$capture_pin\(base_$index\), $rest);"
        lappend body "  $driver_master fix_driver_$index ($fix_inputs, .Y(fix_in_wire_$index));"
        lappend body "  $master fix_spare_$index ($spare_inputs, .Y(fix_out_wire_$index));"
        lappend body "  $capture_master fix_end_$index (.CLK(clk), .$capture_pin\(fix_out_wire_$index\), $rest);"
        lappend cases [list $index $kind $tested $endpoint $capture_pin $wire_in $wire_out]
        incr index
      }
    }
  }
}
set handle [open $out_dir/spare_reserve.v w]
puts $handle "module spare_reserve (clk, [join $ports {, }]);"
puts $handle "  input clk;"
foreach port $ports {
  puts $handle "  input $port;"
}
puts $handle "  wire low, high, [join $wires {, }];"
puts $handle "  TIELOx1_ASAP7_75t_L tie_low (.L(low));"
puts $handle "  TIEHIx1_ASAP7_75t_L tie_high (.H(high));"
puts $handle [join $body \n]
puts $handle "endmodule"
close $handle

# the wires as RC ladders of one segment a micron
proc ladder {handle net from to length} {
  global wire_r wire_c
  set segments [expr {max(1, int(ceil($length)))}]
  set r [format %.6f [expr {$wire_r * $length / $segments}]]
  set c [format %.6f [expr {$wire_c * $length / $segments}]]
  set nodes [list $from]
  for {set node 1} {$node < $segments} {incr node} {
    lappend nodes $net:$node
  }
  lappend nodes $to
  puts $handle "*D_NET $net [format %.6f [expr {$wire_c * $length}]]"
  puts $handle "*CONN\n*I $from O\n*I $to I\n*CAP"
  for {set node 1} {$node <= $segments} {incr node} {
    puts $handle "$node [lindex $nodes $node] $c"
  }
  puts $handle "*RES"
  for {set node 1} {$node <= $segments} {incr node} {
    puts $handle "$node [lindex $nodes [expr {$node - 1}]] [lindex $nodes $node] $r"
  }
  puts $handle "*END\n"
}

set handle [open $out_dir/spare_reserve.spef w]
puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_reserve\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $handle "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $handle "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
foreach case $cases {
  lassign $case index kind tested endpoint capture_pin wire_in wire_out
  if {$wire_in > 0} {
    ladder $handle fix_in_wire_$index fix_driver_$index:Y fix_spare_$index:$tested $wire_in
  }
  if {$wire_out > 0} {
    ladder $handle fix_out_wire_$index fix_spare_$index:Y fix_end_$index:$capture_pin $wire_out
  }
}
close $handle

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $lef_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_verilog $out_dir/spare_reserve.v
link_design spare_reserve
create_clock -name clk -period $period [get_ports clk]
set_input_delay 0 -clock clk [get_ports {base_in_* fix_in_*}]
set_input_transition $slew [get_ports {base_in_* fix_in_*}]
set_timing_derate -late $late(cell_delay) -cell_delay
set_timing_derate -late $late(net_delay) -net_delay
read_spef $out_dir/spare_reserve.spef

proc arrivals {path_end} {
  set found [dict create]
  foreach point [get_property $path_end points] {
    dict set found [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $found
}

proc path_through {driver edge end} {
  global corner
  set path_end [find_timing_paths -path_delay max -corner $corner -${edge}_through [get_pins $driver] -to [get_pins $end]]
  if {[llength $path_end] != 1} {
    error "reserve: no path through $driver ($edge) to $end"
  }
  return $path_end
}

proc worst_slack_at {pin} {
  global corner
  set path_end [find_timing_paths -path_delay max -corner $corner -to [get_pins $pin]]
  if {[llength $path_end] != 1} {
    error "reserve: no path to $pin"
  }
  return [get_property $path_end slack]
}

# Loss is what the fix takes from the endpoint's worst slack. Bound is the larger loss of the
# two edges at the driver's output, base against fix, which holds whichever edge of a real path
# is critical, and it is split into the driver's added delay, the two wires less the base net,
# the spare, and the change of the endpoint's setup time with its new slew and edge.
set table [open $out_dir/reserve.tsv w]
puts $table "kind\tinput\tendpoint\twire_in_um\twire_out_um\tloss_ps\tedge\tbound_ps\tdriver_ps\twire_ps\tspare_ps\tsetup_ps"
set worst [dict create]
foreach case $cases {
  lassign $case index kind tested endpoint capture_pin wire_in wire_out
  set loss [expr {[worst_slack_at base_end_$index/$capture_pin] - [worst_slack_at fix_end_$index/$capture_pin]}]
  set bound ""
  foreach edge {rise fall} {
    set base [path_through base_driver_$index/Y $edge base_end_$index/$capture_pin]
    set fix [path_through fix_driver_$index/Y $edge fix_end_$index/$capture_pin]
    set base_times [arrivals $base]
    set fix_times [arrivals $fix]
    set base_driver [dict get $base_times base_driver_$index/Y]
    set base_end [dict get $base_times base_end_$index/$capture_pin]
    set fix_driver [dict get $fix_times fix_driver_$index/Y]
    set spare_in [dict get $fix_times fix_spare_$index/$tested]
    set spare_out [dict get $fix_times fix_spare_$index/Y]
    set fix_end [dict get $fix_times fix_end_$index/$capture_pin]
    set cost [expr {[get_property $base slack] - [get_property $fix slack]}]
    if {$bound eq "" || $cost > [lindex $bound 0]} {
      set bound [list $cost $edge [expr {$fix_driver - $base_driver}] \
        [expr {($spare_in - $fix_driver) + ($fix_end - $spare_out) - ($base_end - $base_driver)}] \
        [expr {$spare_out - $spare_in}] [expr {$cost - ($fix_end - $base_end)}]]
    }
  }
  lassign $bound cost edge driver wire spare setup
  puts $table [join [list $kind $tested $endpoint $wire_in $wire_out [format %.1f $loss] $edge [format %.1f $cost] \
    [format %.1f $driver] [format %.1f $wire] [format %.1f $spare] [format %.1f $setup]] \t]
  set key [list $kind $endpoint $wire_in $wire_out]
  if {![dict exists $worst $key] || $loss > [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $loss $tested]
  }
  if {![dict exists $worst [linsert $key end bound]] || $cost > [lindex [dict get $worst [linsert $key end bound]] 0]} {
    dict set worst [linsert $key end bound] [concat [list $cost $tested] [lrange $bound 1 end]]
  }
}
close $table

# one level of the named kinds with the rule's wire on either side must fit the reserve
set summary [open $out_dir/reserve.txt w]
puts $summary [format "input slew %.1f ps (median of %d logic inputs), driver %s, wire %.4f kohm and %.4f fF\
  a micron, late derates %.2f (cells) and %.2f (nets)" $slew $pins $driver_master $wire_r $wire_c \
  $late(cell_delay) $late(net_delay)]
set largest 0.0
set largest_case ""
dict for {kind spare} $spares {
  dict for {endpoint capture} $endpoints {
    foreach arrangement $arrangements {
      lassign $arrangement wire_in wire_out
      set key [list $kind $endpoint $wire_in $wire_out]
      lassign [dict get $worst $key] loss tested
      lassign [dict get $worst [linsert $key end bound]] cost bound_input edge driver wire spare setup
      puts $summary [format "%-6s %-8s in %4.1f um out %4.1f um  loss %5.1f ps (input %s)  bound %5.1f ps\
        (input %s, driver %s: driver %.1f, wire %.1f, spare %.1f, setup %.1f)" $kind $endpoint $wire_in $wire_out \
        $loss $tested $cost $bound_input $edge $driver $wire $spare $setup]
      if {$kind in $judged && ($wire_in == 0 || $wire_out == 0) && $loss > $largest} {
        set largest $loss
        set largest_case "$kind into a $endpoint, $wire_in um before it and $wire_out um after"
      }
    }
  }
}
close $summary
if {$largest > $reserve} {
  puts "RESERVE FAIL: one spare level with $wire_um um of wire takes [format %.1f $largest] ps ($largest_case), over $reserve ps"
  exit 1
}
puts "RESERVE PASS: one spare level with $wire_um um of wire takes at most [format %.1f $largest] ps ($largest_case) of $reserve ps"
