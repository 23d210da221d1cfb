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

# Area recovery: at least 10% less standard-cell area than release 1.1, with the function
# unchanged; the outline follows from the starting utilization and is no larger than 1.1's.
[[goal]]
figure = "cell_area_um2"
max = 544422

[[goal]]
figure = "die_area_um2"
max = 1441440
