# laypnr's own options and commands, which the flow reaches only through these procs

# The tree builder spends skew on timing unless its skew is bounded. It also delays whole
# trees to spare hold cells, which moved a region of the clock top by 67 ps on a small change
# of the trunk, so the designed form builds by skew alone.
proc clock_tree_options {{by_skew 1}} {
  global clock_max_skew clock_max_slew
  set options [list -max_skew $clock_max_skew -max_sink_slew $clock_max_slew]
  if {$by_skew} {
    lappend options -no_timing
  }
  return $options
}

# the cells stay instances of the kit's layouts; fakeram_256x64 has no layout and stays empty
proc write_layout {path} {
  global platform_dir cell_gds_flavours
  set cell_gds [lmap flavour $cell_gds_flavours {file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds}]
  write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $cell_gds -allow_empty {^fakeram_.*} $path
}
