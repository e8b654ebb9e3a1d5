# Mezereon-XCORR targets, from the specification
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 105,000 cells
cells = 210000

# core clock and the AXI4-Lite clock divided from its source
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "lite_clk"
modes = ["func", "bist"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.19]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# samples in, west
[[timing.port]]
name = "s_axis_*"
modes = ["func", "bist"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_2"
load_ff = 20

# visibilities out, east; the imaging engine sits across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "sg13g2_buf_2"
load_ff = 20

# AXI4-Lite, timing strobes and interrupt, south, on lite_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tc_*"
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

# 2% at 1.25 times the virus power; static drop scales with current
[limits]
ir_drop_pct = 1.6

[power]
workload = "test=virus"

[routing]
top_layer = "Metal5"

# sustained throughput: no lane idles in steady state
[[goal]]
figure = "lane_cycles_per_set"
value = "bench_lanes * bench_sustained_cycles / bench_sustained_sets"
max = 1920

# sample rate carried: 32 lanes, 2.5 MS/s at 150 MHz
[[goal]]
figure = "set_cycles"
value = "bench_sustained_cycles / bench_sustained_sets"
max = 60

# outline fixed at the 2.0 RTL freeze: 3175.20 x 2116.80 um, 1.5:1 at 62% starting utilization
[[goal]]
figure = "die_area_um2"
min = 6721200
max = 6721300
