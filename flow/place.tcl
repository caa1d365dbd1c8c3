set level $::env(LEVEL)
source [file dirname [info script]]/common.tcl
open_stage scan

# GLOBAL PLACEMENT
if {$place_routability} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

# SCAN STITCH
source $flow_dir/scan_stitch.tcl

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# REPORTS
report_design_area
report_worst_slack -max
report_tns

save_stage placed
