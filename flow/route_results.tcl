# Parasitics and reports of a routed database, shared by the routing stage and its ECO.

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same parasitics, written
# under each corner's name for the views and sign-off runs that read them by corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$level.spef
foreach spef_corner $timing_corners {
  file copy -force $build_dir/$level.spef $build_dir/${level}_$spef_corner.spef
  if {[llength $timing_corners] > 1} {
    read_spef -corner $spef_corner $build_dir/${level}_$spef_corner.spef
  } else {
    read_spef $build_dir/${level}_$spef_corner.spef
  }
}

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/route_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $build_dir/route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route_limits.rpt
