set level ibc_part
source [file dirname [info script]]/../common.tcl
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "routed"}]
read_timing_views
read_db $build_dir/$stage.odb

# CONSTRAINTS FOR THE VIEWS
# The timing model would count the driving cell of each input into its arcs, and the top
# would then read hold from the partition as better than it is, so the views are written
# from the constraints with every set_driving_cell line taken out.
proc constraints_text {path} {
  set text ""
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*source\s+(\S+\.sdc)\s*$} $line -> nested]} {
      append text [constraints_text $nested]
    } elseif {![regexp {^\s*set_driving_cell\b} $line]} {
      append text $line "\n"
    }
  }
  close $handle
  return $text
}
set view_constraints $build_dir/views_$corner.sdc
set handle [open $view_constraints w]
puts -nonewline $handle [constraints_text $::env(SDC_FILE)]
close $handle
set ::clock_tree_built [expr {$stage ne "placed"}]
read_sdc $view_constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
if {$stage eq "routed"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# ABSTRACT
# The reserved band's obstruction serves the partition's own router only; the top routes
# its buses through that band, so the abstract is written without it.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer && [$obstruction isExceptPGNetsObstruction]} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef $build_dir/$level.lef

# TIMING MODEL
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
