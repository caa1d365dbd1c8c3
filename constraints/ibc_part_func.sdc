set_cmd_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 952 [get_ports core_clk]

# MODE
# Functional mode holds the scan enable low, so every flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/ibc_part_common.sdc

# SCAN CHAINS
# The chain ends carry no data that anything samples while scan_en is low, so their
# outputs are not timed in this mode. The chain inputs need no exception, since the
# case analysis above already blocks them at every scan flop.
set_false_path -to [get_ports scan_out*]
