# laypnr's own options and commands, which the flow reaches only through these procs

# the tree builder spends skew on timing unless its skew is bounded
proc clock_tree_options {} {
  global clock_max_skew clock_max_slew
  return [list -max_skew $clock_max_skew -max_sink_slew $clock_max_slew]
}

# the cells stay instances of the kit's layouts; fakeram_256x64 has no layout and stays empty
proc write_layout {path} {
  global platform_dir cell_gds_flavours
  set cell_gds [lmap flavour $cell_gds_flavours {file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds}]
  write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $cell_gds -allow_empty {^fakeram_.*} $path
}
