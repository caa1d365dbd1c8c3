# PATHS
set flow_dir [file normalize [file dirname [info script]]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
file mkdir $build_dir
source $flow_dir/$level/settings.tcl

# The top takes the partition's abstract and timing model from the partition's own build.
set hardened_blocks [expr {$level eq "ibc_top" ? "ibc_part" : ""}]
set block_dir [expr {[info exists ::env(PART_BUILD_DIR)] ? $::env(PART_BUILD_DIR) : "build/ibc_part"}]
source $flow_dir/platform.tcl
if {![info exists timing_corners]} {
  set timing_corners [list $corner]
}

proc read_constraints {} {
  if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    read_sdc $::env(SDC_FILE)
  } else {
    puts "note: SDC_FILE is not set, so this stage runs without constraints"
  }
}

# Behind the clock tree the port budgets count from the tree's mean arrival, which the
# constraints read only with clock_tree_built set.
proc open_stage {name {tree_built 0} {corners ""}} {
  read_timing_views $corners
  read_db $::build_dir/$name.odb
  set ::clock_tree_built $tree_built
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_layer-$::max_routing_layer
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
