kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# the compact derivative: release 1.3's block at 150 MHz in the functional and memory BIST
# modes, in a smaller slot with the same pin edges; scan shift, tck and the port budgets in ns
# are unchanged
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "fe_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "eq_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 50

# one symbol every 172 cycles of 6.666 ns on every port
[[goal]]
figure = "bench_port_kbaud"
min = 872.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 4

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# the second chip's slot of 2440.0 x 1525.0 um; the die is 5083 sites by 403 rows inside it,
# 2439.84 x 1523.34 um
[[goal]]
figure = "die_area_um2"
min = 3.716e6
max = 3.718e6
