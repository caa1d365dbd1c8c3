set level $::env(LEVEL)
source [file dirname [info script]]/common.tcl
read_db $build_dir/routed.odb

# GDS MERGE
# The SRAMs are abstract views with no layout; a partition's layout comes from its own build.
set cell_layouts {}
foreach flavor $threshold_flavors {
  lappend cell_layouts $platform_dir/gds/asap7sc7p5t_28_[string index $flavor 0]_220121a.gds
}
foreach block $hardened_blocks {
  lappend cell_layouts $block_dir/$block.gds
}
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {fakeram.*} \
  -blocks $hardened_blocks $build_dir/$level.gds
