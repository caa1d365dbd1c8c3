set level $::env(LEVEL)
source [file dirname [info script]]/../common.tcl
open_stage placed 0 $timing_corners
source $::env(PNR_HOOKS)/repair_price.tcl

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# PORT BUDGETS BEHIND THE TREE
# The port delays count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
foreach report_corner $timing_corners {
  puts [format "corner %s worst slack max %.2f min %.2f tns max %.2f" $report_corner \
    [worst_slack -corner $report_corner -max] [worst_slack -corner $report_corner -min] \
    [total_negative_slack -corner $report_corner -max]]
}
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $build_dir/cts_paths.rpt

save_stage cts
