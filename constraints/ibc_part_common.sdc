# CLOCK MARGINS
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DRIVERS AND LOADS
# Partition pins face the top's spine registers a few microns away.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the margin at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT BUDGETS
# Every port is registered next to its pin. The outside share counts from the mean
# clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_outside 550
set output_outside 600

# Reset from the top's synchronizer, used as a synchronous reset
set_input_delay {*}$outside -max $input_outside [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# CTU load
set ctu_inputs [get_ports -filter "direction == input" ctu_*]
set_input_delay {*}$outside -max $input_outside $ctu_inputs
set_input_delay {*}$outside -min 0 $ctu_inputs
set ctu_outputs [get_ports -filter "direction == output" ctu_*]
set_output_delay {*}$outside -max $output_outside $ctu_outputs
set_output_delay {*}$outside -min 0 $ctu_outputs

# Picture configuration
set cfg_inputs [get_ports cfg_*]
set_input_delay {*}$outside -max $input_outside $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs

# Fetch requests, sweep request and refinement slot
set fetch_inputs [get_ports -filter "direction == input" fr_*]
set fetch_outputs [get_ports -filter "direction == output" fr_*]
set_input_delay {*}$outside -max $input_outside $fetch_inputs
set_input_delay {*}$outside -min 0 $fetch_inputs
set_output_delay {*}$outside -max $output_outside $fetch_outputs
set_output_delay {*}$outside -min 0 $fetch_outputs

# Read-data broadcast
# The top drives these from its half-die broadcast copy, placed between its four
# partitions, so its share is smaller than on the other ports. The least outside delay is
# the copy's own clock-to-output and wire: hold padding for these 270 inputs then lies in
# the top's short leg, not in front of the partition's input registers, where it cost the
# setup paths about 100 ps at the slow corner.
set read_inputs [get_ports rd_*]
set read_outside 500
set read_outside_min 20
set_input_delay {*}$outside -max $read_outside $read_inputs
set_input_delay {*}$outside -min $read_outside_min $read_inputs

# Results
set result_inputs [get_ports -filter "direction == input" res_*]
set result_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$outside -max $input_outside $result_inputs
set_input_delay {*}$outside -min 0 $result_inputs
set_output_delay {*}$outside -max $output_outside $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Status
set_output_delay {*}$outside -max $output_outside [get_ports busy]
set_output_delay {*}$outside -min 0 [get_ports busy]

# SCAN CHAINS
# The outside share is larger than for the functional ports because the chains reach
# the top's south edge without a register on the way.
set scan_outside 3000
set_input_delay {*}$outside -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
