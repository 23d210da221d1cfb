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
# unchanged.
[[goal]]
figure = "cell_area_um2"
max = 544422

# Workload power at the typical corner: at least 10% below release 1.3's 75.79 mW.
[[goal]]
figure = "power_mw"
max = 68.2

# Outline fixed at the RTL freeze of release 1.2: 2,655.84 x 498.00 um, from the starting
# utilization of 53%.
[[goal]]
figure = "die_area_um2"
min = 1322607
max = 1322610
