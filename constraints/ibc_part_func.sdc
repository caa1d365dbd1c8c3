set_cmd_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 952 [get_ports core_clk]

# MODE
# Functional mode holds the scan enable low, so every flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/ibc_part_common.sdc

# SCAN CHAINS
# With scan_en held low every scan flop loads its functional input, so neither end of a
# chain carries data that is sampled in this mode. The case analysis does not stop the
# timer at the SI pins, because the scan flop checks SI by its own arc, so the chain
# inputs are cut here for setup, which shift mode times at its own period. Their hold
# check stays, so that the layout stages, which run on these constraints, pad the first
# flop of each chain for shift mode too.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
