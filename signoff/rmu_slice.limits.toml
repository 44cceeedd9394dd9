kind = "block"
kit = "asap7"
cells = 42000

[timing]
max_slew_ns = 0.090

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.030]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 9.0

[[goal]]
figure = "die_area_um2"
max = 15900
