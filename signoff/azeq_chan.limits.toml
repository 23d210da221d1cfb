kind = "block"
kit = "ihp-sg13g2"
cells = 38000

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50
uncertainty_ns = [0.05, 0.2]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
