set level $::env(LEVEL)
source [file dirname [info script]]/../common.tcl
open_stage scan

# SYNCHRONIZER PAIRS
# The net from each synchronizer's first stage to its second is kept free of buffers, so
# that the pair stays adjacent and the chain stitch finds the second stage behind the first.
set synchronizer_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $synchronizer_first_stage [$inst getName]]} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        [$term getNet] setDoNotTouch 1
        lappend synchronizer_nets [$term getNet]
      }
    }
  }
}

# GLOBAL PLACEMENT
if {$place_routability} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

# The stitch connects the second stage's scan input to that same net.
foreach net $synchronizer_nets {
  $net setDoNotTouch 0
}

# SCAN STITCH
source $flow_dir/scan_stitch.tcl

# REPAIR DESIGN
estimate_parasitics -placement
repair_design
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $build_dir/place_paths_before.rpt
report_checks -path_delay max -fields {fanout cap slew} >> $build_dir/place_paths_before.rpt

# REPAIR TIMING
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $build_dir/place_paths_after.rpt
report_checks -path_delay max -fields {fanout cap slew} >> $build_dir/place_paths_after.rpt

save_stage placed
