# CLOCK MARGINS
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# RESETS
# Both resets are asserted asynchronously and reach only the clear pins of their
# synchronizers, which release them on their own clock. One core period bounds the wire.
set_max_delay 952 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# An asynchronous input has no hold requirement, the bound above covers it.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# PORT BUDGETS
# The outside share counts from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# AXI read port, west edge
set axi_outside 500
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_outside -max $axi_outside $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max $axi_outside $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# CTU input and CTU-done messages, north edge
set ctu_outside 420
set ctu_inputs [get_ports -filter "direction == input" ctu_*]
set ctu_outputs [get_ports -filter "direction == output" ctu_*]
set_input_delay {*}$core_outside -max $ctu_outside $ctu_inputs
set_input_delay {*}$core_outside -min 0 $ctu_inputs
set_output_delay {*}$core_outside -max $ctu_outside $ctu_outputs
set_output_delay {*}$core_outside -min 0 $ctu_outputs

# Results, east edge
set result_outside 380
set result_inputs [get_ports -filter "direction == input" res_*]
set result_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$core_outside -max $result_outside $result_inputs
set_input_delay {*}$core_outside -min 0 $result_inputs
set_output_delay {*}$core_outside -max $result_outside $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# Register port on reg_clk, south edge
set cfg_outside 4500
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$reg_outside -max $cfg_outside $cfg_inputs
set_input_delay {*}$reg_outside -min 0 $cfg_inputs
set_output_delay {*}$reg_outside -max $cfg_outside $cfg_outputs
set_output_delay {*}$reg_outside -min 0 $cfg_outputs

# SCAN CHAINS
set scan_outside 2000
set_input_delay {*}$core_outside -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
