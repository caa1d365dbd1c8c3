set level $::env(LEVEL)
source [file dirname [info script]]/../common.tcl
open_stage cts 1 $timing_corners
source $::env(PNR_HOOKS)/repair_price.tcl
source $flow_dir/upsize.tcl

# GLOBAL ROUTE
# The spine's buses ask for more horizontal tracks than the spine and the reserved bands
# offer, so the global route may end with overflow and the detailed router runs a bounded
# number of iterations. Its violations are reported, and listed until the buses are cut.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK NETS FIRST
# The spine's horizontal tracks are full from x = 400 to 800 um, and routed with the rest
# a clock trunk went round by the die's north edge (645 um of wire for a 241 um span, about
# 600 ps of skew). The clock nets are routed alone first, and the other nets then route
# incrementally around them.
set block [ord::get_db_block]
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {CLOCK POWER GROUND} && ![$net isSpecial]} {
    $net setSpecial
    lappend held_nets $net
  }
}
global_route -allow_congestion
global_route -start_incremental -allow_congestion
foreach net $held_nets {
  $net clearSpecial
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/congestion.rpt
puts "clock nets routed first, then [llength $held_nets] other nets"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
foreach report_corner $timing_corners {
  puts [format "global route corner %s worst slack max %.2f min %.2f" $report_corner \
    [worst_slack -corner $report_corner -max] [worst_slack -corner $report_corner -min]]
}

# REPEATERS AND HOLD ON THE GLOBAL ROUTE
# The late hops' weak repeaters are made stronger in place, and then the other cells of
# the paths that still miss take a faster flavor or size (flow/upsize.tcl), on the global
# route's parasitics. Routed wires shift the tree's skews, so hold is then repaired
# again at every corner, with the resized cells held, so that the repair adds its own
# buffers where a hop is now too fast rather than weakening them again. The rows are
# legalized and the changed nets routed incrementally. The layout tool's own setup repair
# does not run here: on this route's detours it added thousands of buffers, and on the
# routed top it changed nothing (runs/2026-12-27-repeaters.rst).
set cells_before [llength [get_cells *]]
global_route -start_incremental -allow_congestion
set stronger [upsize_late_repeaters $repeater_corner $repeater_rounds]
puts "repeaters made stronger: [llength $stronger]"
set resized [upsize_late_gates $repeater_corner $gate_rounds]
puts "gates and registers resized: [llength $resized]"
lappend stronger {*}$resized
foreach report_corner $timing_corners {
  puts [format "global route corner %s after repeaters worst slack max %.2f min %.2f" $report_corner \
    [worst_slack -corner $report_corner -max] [worst_slack -corner $report_corner -min]]
}
foreach inst $stronger {
  $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin
foreach inst $stronger {
  $inst setDoNotTouch 0
}
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/congestion_repair.rpt
estimate_parasitics -global_routing
puts "hold repair added [expr {[llength [get_cells *]] - $cells_before}] cells"
foreach report_corner $timing_corners {
  puts [format "global route corner %s after hold repair worst slack max %.2f min %.2f" $report_corner \
    [worst_slack -corner $report_corner -max] [worst_slack -corner $report_corner -min]]
}

# ANTENNAS
check_antennas

# FILL AND DETAILED ROUTE
# Decaps go in before the detailed route, since placed after it they can break spacing to wires.
filler_placement $filler_cells
global_connect

# KEEP-OUTS FOR THE DETAILED ROUTE
# They go in after the global route, which would count each one as a track blocked over
# its whole tile.
source $flow_dir/route_keepouts.tcl
keep_signals_off_power_vias $power_via_keepout
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_end_iteration
check_placement
check_antennas

# The database and DEF are written before extraction, which drops the router's patches.
save_stage routed

# PARASITICS
# The extraction keeps its result despite the router's shorts and opens, so the top's
# parasitics are an estimate until its route is clean.
source $::env(PNR_HOOKS)/extract_with_faults.tcl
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
foreach report_corner $timing_corners {
  puts [format "corner %s worst slack max %.2f min %.2f tns max %.2f" $report_corner \
    [worst_slack -corner $report_corner -max] [worst_slack -corner $report_corner -min] \
    [total_negative_slack -corner $report_corner -max]]
}
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/route_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $build_dir/route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route_limits.rpt
