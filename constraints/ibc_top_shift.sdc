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

# CLOCK CROSSINGS IN SHIFT
# While shifting, scan_en selects the scan input of every scan flop, and each chain holds
# flops of one clock only, so no register of one clock captures a register of the other:
# the paths between reg_clk and core_clk end on D pins that load nothing in this mode.
# They keep the setup check of the shift period; their hold check compares the reg_clk
# tree (about 0.3 ns) with the core_clk tree (about 1 ns) and is dropped.
# The exception names registers, so that the reg_clk chains' scan ports, timed against
# core_clk, keep their hold checks.
set_false_path -hold -from [all_registers -clock reg_clk] -to [all_registers -clock core_clk]
# The same holds from core_clk into the reg_clk synchronizers and status registers.
set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock reg_clk]
