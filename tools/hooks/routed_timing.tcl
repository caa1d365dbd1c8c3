# REPAIR ON EXTRACTED WIRES
# The layout tool's own repair after detailed routing: it sizes, buffers and moves clocks
# of late registers on extracted parasitics, routes the changes and extracts again, and
# takes back rounds that lose. The price of speed is raised, since at the default it set
# the lane adders' late ends apart as out of reach.
set_opt_config -area_per_period $routed_area_per_period
repair_routed_timing -all_gains -setup_margin $routed_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -design_args [list -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin] \
  -route_args [list -droute_end_iter $route_end_iteration -output_drc $build_dir/route_drc.rpt]
