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

# Outline fixed at RTL freeze: 2,772.00 x 520.00 um, from the starting utilization of 53%.
[[goal]]
figure = "die_area_um2"
min = 1441439
max = 1441441
