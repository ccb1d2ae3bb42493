# Exuma-RSD sort bank partition

kind = "block"
kit = "asap7"
cells = 40000

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Static IR drop, partition share of the 3% per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"

# Macro power for IR drop
[power]
macro_mw.fakeram_256x128 = 7.0
