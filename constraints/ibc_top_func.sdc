set_cmd_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# MODE
# Functional mode holds the scan enable low, so every flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/ibc_top_common.sdc

# CLOCK CROSSINGS
# The two clocks are asynchronous. Each path from reg_clk to core_clk ends in a two-flop
# synchronizer or carries register shadow data that stays still until its synchronized
# toggle is seen, at least two core cycles later, so one core period bounds it.
set_max_delay 952 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, the bound above covers the crossing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Status levels and the acknowledge toggle each enter a two-flop synchronizer on reg_clk.
set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold between asynchronous clocks has no meaning, the bound above covers the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# SCAN CHAINS
# The scan inputs keep their setup checks while scan_en is low, at the scan flops and in
# the partitions' timing views, but nothing captures chain data in this mode.
set_false_path -from [get_ports scan_in*] -to [get_clocks core_clk]
# The reg_clk chains start at ports timed against core_clk, so that crossing keeps a
# bound of one reg_clk period rather than a false path.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks reg_clk]
# Hold between asynchronous clocks has no meaning, the bound above covers the crossing.
set_false_path -hold -from [get_ports scan_in*] -to [get_clocks reg_clk]
# The chain ends carry no data that anything samples while scan_en is low, so their
# outputs are not timed in this mode. Shift mode times them against their own budget.
set_false_path -to [get_ports scan_out*]
