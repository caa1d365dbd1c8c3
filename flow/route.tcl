set level $::env(LEVEL)
source [file dirname [info script]]/common.tcl
open_stage cts 1 $timing_corners

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
# Slew and load keep a margin, since sign-off's extraction read two pins 5 to 25% over the
# slew limit that the repair on global routes had met.
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold repair can leave its weak delay cells over their slew and load limits, so the limits
# are repaired last.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
check_antennas

# FILL AND DETAILED ROUTE
# Decaps go in before the detailed route, since placed after it they can break spacing to wires.
# The row end keep-outs have served the placement; the fill may stand in them.
if {$row_end_keepout} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
    }
  }
}
filler_placement $filler_cells
global_connect

# KEEP-OUTS FOR THE DETAILED ROUTE
# They go in after the global route, which would count each one as a track blocked over
# its whole tile.
source $flow_dir/route_keepouts.tcl
keep_signals_off_power_vias $power_via_keepout
if {[info exists outline_keepout]} {
  keep_signals_off_outline $outline_keepout
}
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_end_iteration
check_placement
check_antennas

# The database and DEF are written before extraction, which drops the router's patches.
save_stage routed

source $flow_dir/route_results.tcl
