set_cmd_units -time ps -capacitance fF

# CLOCKS
# The tester drives both clocks in phase while shifting, so they are timed together here.
# Each chain holds flops of one clock only.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# MODE
# Shift mode holds the scan enable high, so every scan flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]

source constraints/ibc_top_common.sdc
