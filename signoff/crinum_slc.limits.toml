# crinum-slc top level: the specification's limits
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

# Throughput: a channel-sample every 96/C cycles (24 at four columns)
[[goal]]
figure = "columns_times_sample_interval"
value = "bench_sample_interval_cycles * bench_mac_columns"
max = 96

# Latency: at most 176 cycles at four columns, plus the extra beamforming cycles of fewer
[[goal]]
figure = "latency_beyond_beamforming"
value = "bench_latency_cycles - 384 / bench_mac_columns"
max = 80

# Solver: every channel within one integration (64 frames of 32 x 96/C cycles)
[[goal]]
figure = "columns_times_solver_cycles"
value = "bench_solver_cycles * bench_mac_columns"
max = 196608

# Outline: four partitions at 52% utilization, the west and east columns and channels of at
# most 30 um, drawn near 1.4:1 (about 6,905,000 um2), with row and site rounding
[[goal]]
figure = "die_area_um2"
max = 7000000
