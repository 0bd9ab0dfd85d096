# crinum-slc top level at four MAC columns, revision 2 (a full-mask revision for power): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Clock ports are driven by the chip's clock buffers
[[timing.port]]
name = ["clk", "reg_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# Samples from the adjacent channelizer
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"

# Beams to the packetizer across the die
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 4.6]
load_ff = 20.0

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Scan and every other port: the tester's budget, 40% of the port's clock (16 ns in shift)
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Static drop: 3% per rail, shared between the partition and the top
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Four MAC columns per partition
[[goal]]
figure = "bench_mac_columns"
min = 4

# Throughput: a channel-sample every 24 cycles, the rate that 64 chips across 300 MHz need
[[goal]]
figure = "bench_sample_interval_cycles"
max = 24

# Latency: at most 176 cycles from the first input beat to the last beam beat
[[goal]]
figure = "bench_latency_cycles"
max = 176

# Solver: every channel within one integration (64 frames of 32 x 24 cycles, 49,152). Channel c's
# cancel flag is taken when its first beat of integration k+2 arrives, 48,383 + 24c cycles after
# the solve starts, so a solve spread evenly over the channels must end by about 49,120.
[[goal]]
figure = "bench_solver_cycles"
max = 49120

# Outline: four partitions at 52% utilization, the west and east columns and channels of at
# most 30 um, drawn near 1.4:1 (7,239,500 um2 as built in the first full pass)
[[goal]]
figure = "die_area_um2"
max = 7350000

# Power on the sustained workload at the typical corner, partitions included: 10% below release
# 2.1's 181.0 mW
[[goal]]
figure = "power_mw"
max = 163.0
