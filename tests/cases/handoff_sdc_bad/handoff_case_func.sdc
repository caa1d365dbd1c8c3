set_cmd_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 952 [get_ports clk]

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
# The faults that the hand-off check must find: the inputs are named as in the RTL, which
# the netlist renamed, the clock stays ideal, and the budget of done stands in the common
# file, which is sourced by its project path and is not in this folder.
set_input_delay -clock core_clk -max 550 [get_ports {data_in[*]}]
set_input_delay -clock core_clk -min 0 [get_ports {data_in[*]}]
set_output_delay -clock core_clk -max 600 [get_ports dout]
set_output_delay -clock core_clk -min 0 [get_ports dout]
source constraints/handoff_case_common.sdc
