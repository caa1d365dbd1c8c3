set level ibc_top
source [file dirname [info script]]/common.tcl
set mode $::env(FLAT_MODE)
set instances {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

# LIBRARIES
# The partitions are read as their netlists, not as their timing models.
set hardened_blocks {}
read_timing_views

# FLAT NETLIST
read_verilog $block_dir/final.v
read_verilog $build_dir/final.v
link_design $level

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The partition's extraction is read once for each instance, under its path.
set top_parasitics $build_dir/$level.spef
if {[file exists $top_parasitics]} {
  read_spef $top_parasitics
} else {
  puts "flat: note, $top_parasitics is missing, so the top's own wires are left out"
}
foreach instance $instances {
  read_spef -path $instance $block_dir/ibc_part.spef
}

# REPORTS
puts "flat: corner $corner mode $mode"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -through [get_pins u_part0/*] -format full_clock_expanded
report_checks -path_delay min -through [get_pins u_part0/*] -format full_clock_expanded
