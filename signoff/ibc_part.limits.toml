kind = "block"
kit = "asap7"
cells = 76000                  # twice the planned 38,000

[limits]
ir_drop_pct = 0.6              # the partition's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_64x256 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
