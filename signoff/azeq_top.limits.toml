kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "in*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "out*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["ring_si", "ring_shift", "ring_capture", "ring_update", "ring_so"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_latency_cycles"
max = 288

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_line_cycles"
max = 256

# A fit finishes within one burst of 64 lines of 256 cycles.
[[goal]]
figure = "bench_fit_cycles"
max = 16384

# Area recovery: at least 10% less standard-cell area than release 1.1, with the function
# unchanged.
[[goal]]
figure = "cell_area_um2"
max = 592758

# Workload power at the typical corner, the partitions included: at least 10% below release
# 1.3's 352.04 mW.
[[goal]]
figure = "power_mw"
max = 316.8

# Outline fixed at the RTL freeze of release 1.2: 3,679.20 x 2,162.00 um (1.70:1), from the
# starting utilizations of 53% in the partition and 52% in the top's column.
[[goal]]
figure = "die_area_um2"
min = 7954429
max = 7954432
