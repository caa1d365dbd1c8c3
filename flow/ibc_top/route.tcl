set level $::env(LEVEL)
source [file dirname [info script]]/../common.tcl
open_stage cts 1 $timing_corners
set_opt_config -area_per_period $area_per_period

# GLOBAL ROUTE
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold repair puts its smallest delay cells in front of pairs of SRAM inputs, whose slew
# and load then break the cells' limits, so the limits are repaired last.
repair_design
detailed_placement
global_route -end_incremental

# ANTENNAS
check_antennas

# FILL AND DETAILED ROUTE
# Decaps go in before the detailed route, since placed after it they can break spacing to wires.
filler_placement $filler_cells
global_connect
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_end_iteration
check_placement
check_antennas

# The database and DEF are written before extraction, which drops the router's patches.
save_stage routed

source $flow_dir/route_results.tcl
