set level $::env(LEVEL)
source [file dirname [info script]]/common.tcl
open_stage scan

# GLOBAL PLACEMENT
if {$place_routability} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

# OUTPUT REGISTERS
# The outputs that output_register_ports matches leave the block about a third of the
# cycle after the clock (the rest is the top's), so their registers are put beside the
# pins, and the long wire lies before the register, with a whole cycle, rather than after
# it. Placed where their inputs pull them, the result registers lay 220 um from their pins.
if {[info exists output_register_ports]} {
  source $flow_dir/port_registers.tcl
  puts "output registers: [move_output_registers $output_register_ports] moved beside their pins"
}

# SCAN STITCH
source $flow_dir/scan_stitch.tcl

# PORT BUFFERS
# Every switching port gets its own buffer next to the pin, as sign-off's electrical check
# asks. Clock ports and inputs held by case analysis are left out by the command. Hold
# repair had resized a scan output's buffer to the kit's hold buffer, whose input then
# broke the slew limit, so they keep their cell.
set before [llength [get_cells -quiet {input* output*}]]
buffer_ports -buffer_cell $port_buffer_cell
set port_buffers [get_cells -quiet {input* output*}]
set_dont_touch $port_buffers
puts "port buffers: [expr {[llength $port_buffers] - $before}] inserted and kept"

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
