# crinum-slc partition at four MAC columns, revision 2 (a full-mask revision for power): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Static drop: 3% per rail, shared between the partition and the top
[limits]
ir_drop_pct = 1.5

# Partition signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline: the die that 52% utilization outside the SRAMs and their halos gives at four columns,
# with row and site rounding (1,521,500 um2 as built in the first full pass)
[[goal]]
figure = "die_area_um2"
max = 1550000

# Power on the sustained workload at the typical corner: 10% below release 2.1's 42.1 mW
[[goal]]
figure = "power_mw"
max = 37.9
