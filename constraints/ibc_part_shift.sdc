set_cmd_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]

# MODE
# Shift mode holds the scan enable high, so every scan flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]

source constraints/ibc_part_common.sdc
