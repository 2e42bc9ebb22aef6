kind = "block"
kit = "asap7"
cells = 50000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 4.0
