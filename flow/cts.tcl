set level $::env(LEVEL)
source [file dirname [info script]]/common.tcl
open_stage placed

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
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage cts
