# Full-rate top level at four MAC columns, with its four hardened partitions
include = "signoff/crinum_slc_full_rate.limits.toml"
design = "designs/crinum_slc_full_rate.json"

[files]
synth = "build/full_rate/synth/crinum_slc/synth.v"
def = "build/full_rate/pnr/crinum_slc/final.def"
gds = "build/full_rate/pnr/crinum_slc/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "slc_partition"
lef = "build/full_rate/pnr/slc_partition/views/slc_partition.lef"
gds = "build/full_rate/pnr/slc_partition/final.gds"
report = "build/full_rate/signoff/slc_partition/report.json"
lib = { slow = "build/full_rate/pnr/slc_partition/views/slc_partition_slow.lib", typical = "build/full_rate/pnr/slc_partition/views/slc_partition_typ.lib", fast = "build/full_rate/pnr/slc_partition/views/slc_partition_fast.lib" }

# The chip feeds the supply straps only at their ends, on the north and south edges of the die:
# the least that any chip grid on TopMetal2 gives. Written by scripts/feed_points.py from the
# routed top's DEF.
[power]
sources.VDD = [
  ["TopMetal1", 56.16, 5.00], ["TopMetal1", 56.16, 2266.78],
  ["TopMetal1", 132.96, 5.00], ["TopMetal1", 132.96, 2266.78],
  ["TopMetal1", 209.76, 5.00], ["TopMetal1", 209.76, 2266.78],
  ["TopMetal1", 286.56, 5.00], ["TopMetal1", 286.56, 2266.78],
  ["TopMetal1", 363.36, 5.00], ["TopMetal1", 363.36, 2266.78],
  ["TopMetal1", 440.16, 5.00], ["TopMetal1", 440.16, 2266.78],
  ["TopMetal1", 516.96, 5.00], ["TopMetal1", 516.96, 2266.78],
  ["TopMetal1", 593.76, 5.00], ["TopMetal1", 593.76, 2266.78],
  ["TopMetal1", 670.56, 5.00], ["TopMetal1", 670.56, 2266.78],
  ["TopMetal1", 747.36, 5.00], ["TopMetal1", 747.36, 2266.78],
  ["TopMetal1", 824.16, 5.00], ["TopMetal1", 824.16, 2266.78],
  ["TopMetal1", 900.96, 5.00], ["TopMetal1", 900.96, 2266.78],
  ["TopMetal1", 977.76, 5.00], ["TopMetal1", 977.76, 2266.78],
  ["TopMetal1", 1054.56, 5.00], ["TopMetal1", 1054.56, 2266.78],
  ["TopMetal1", 1131.36, 5.00], ["TopMetal1", 1131.36, 2266.78],
  ["TopMetal1", 1208.16, 5.00], ["TopMetal1", 1208.16, 2266.78],
  ["TopMetal1", 1284.96, 5.00], ["TopMetal1", 1284.96, 2266.78],
  ["TopMetal1", 1361.76, 5.00], ["TopMetal1", 1361.76, 2266.78],
  ["TopMetal1", 1438.56, 5.00], ["TopMetal1", 1438.56, 2266.78],
  ["TopMetal1", 1515.36, 5.00], ["TopMetal1", 1515.36, 2266.78],
  ["TopMetal1", 1592.16, 5.00], ["TopMetal1", 1592.16, 2266.78],
  ["TopMetal1", 1668.96, 5.00], ["TopMetal1", 1668.96, 2266.78],
  ["TopMetal1", 1745.76, 5.00], ["TopMetal1", 1745.76, 2266.78],
  ["TopMetal1", 1822.56, 5.00], ["TopMetal1", 1822.56, 2266.78],
  ["TopMetal1", 1899.36, 5.00], ["TopMetal1", 1899.36, 2266.78],
  ["TopMetal1", 1976.16, 5.00], ["TopMetal1", 1976.16, 2266.78],
  ["TopMetal1", 2052.96, 5.00], ["TopMetal1", 2052.96, 2266.78],
  ["TopMetal1", 2129.76, 5.00], ["TopMetal1", 2129.76, 2266.78],
  ["TopMetal1", 2206.56, 5.00], ["TopMetal1", 2206.56, 2266.78],
  ["TopMetal1", 2283.36, 5.00], ["TopMetal1", 2283.36, 2266.78],
  ["TopMetal1", 2360.16, 5.00], ["TopMetal1", 2360.16, 2266.78],
  ["TopMetal1", 2436.96, 5.00], ["TopMetal1", 2436.96, 2266.78],
  ["TopMetal1", 2513.76, 5.00], ["TopMetal1", 2513.76, 2266.78],
  ["TopMetal1", 2590.56, 5.00], ["TopMetal1", 2590.56, 2266.78],
  ["TopMetal1", 2667.36, 5.00], ["TopMetal1", 2667.36, 2266.78],
  ["TopMetal1", 2744.16, 5.00], ["TopMetal1", 2744.16, 2266.78],
  ["TopMetal1", 2820.96, 5.00], ["TopMetal1", 2820.96, 2266.78],
  ["TopMetal1", 2897.76, 5.00], ["TopMetal1", 2897.76, 2266.78],
  ["TopMetal1", 2974.56, 5.00], ["TopMetal1", 2974.56, 2266.78],
  ["TopMetal1", 3051.36, 5.00], ["TopMetal1", 3051.36, 2266.78],
  ["TopMetal1", 3128.16, 5.00], ["TopMetal1", 3128.16, 2266.78],
]
sources.VSS = [
  ["TopMetal1", 17.76, 5.00], ["TopMetal1", 17.76, 2266.78],
  ["TopMetal1", 94.56, 5.00], ["TopMetal1", 94.56, 2266.78],
  ["TopMetal1", 171.36, 5.00], ["TopMetal1", 171.36, 2266.78],
  ["TopMetal1", 248.16, 5.00], ["TopMetal1", 248.16, 2266.78],
  ["TopMetal1", 324.96, 5.00], ["TopMetal1", 324.96, 2266.78],
  ["TopMetal1", 401.76, 5.00], ["TopMetal1", 401.76, 2266.78],
  ["TopMetal1", 478.56, 5.00], ["TopMetal1", 478.56, 2266.78],
  ["TopMetal1", 555.36, 5.00], ["TopMetal1", 555.36, 2266.78],
  ["TopMetal1", 632.16, 5.00], ["TopMetal1", 632.16, 2266.78],
  ["TopMetal1", 708.96, 5.00], ["TopMetal1", 708.96, 2266.78],
  ["TopMetal1", 785.76, 5.00], ["TopMetal1", 785.76, 2266.78],
  ["TopMetal1", 862.56, 5.00], ["TopMetal1", 862.56, 2266.78],
  ["TopMetal1", 939.36, 5.00], ["TopMetal1", 939.36, 2266.78],
  ["TopMetal1", 1016.16, 5.00], ["TopMetal1", 1016.16, 2266.78],
  ["TopMetal1", 1092.96, 5.00], ["TopMetal1", 1092.96, 2266.78],
  ["TopMetal1", 1169.76, 5.00], ["TopMetal1", 1169.76, 2266.78],
  ["TopMetal1", 1246.56, 5.00], ["TopMetal1", 1246.56, 2266.78],
  ["TopMetal1", 1323.36, 5.00], ["TopMetal1", 1323.36, 2266.78],
  ["TopMetal1", 1400.16, 5.00], ["TopMetal1", 1400.16, 2266.78],
  ["TopMetal1", 1476.96, 5.00], ["TopMetal1", 1476.96, 2266.78],
  ["TopMetal1", 1553.76, 5.00], ["TopMetal1", 1553.76, 2266.78],
  ["TopMetal1", 1630.56, 5.00], ["TopMetal1", 1630.56, 2266.78],
  ["TopMetal1", 1707.36, 5.00], ["TopMetal1", 1707.36, 2266.78],
  ["TopMetal1", 1784.16, 5.00], ["TopMetal1", 1784.16, 2266.78],
  ["TopMetal1", 1860.96, 5.00], ["TopMetal1", 1860.96, 2266.78],
  ["TopMetal1", 1937.76, 5.00], ["TopMetal1", 1937.76, 2266.78],
  ["TopMetal1", 2014.56, 5.00], ["TopMetal1", 2014.56, 2266.78],
  ["TopMetal1", 2091.36, 5.00], ["TopMetal1", 2091.36, 2266.78],
  ["TopMetal1", 2168.16, 5.00], ["TopMetal1", 2168.16, 2266.78],
  ["TopMetal1", 2244.96, 5.00], ["TopMetal1", 2244.96, 2266.78],
  ["TopMetal1", 2321.76, 5.00], ["TopMetal1", 2321.76, 2266.78],
  ["TopMetal1", 2398.56, 5.00], ["TopMetal1", 2398.56, 2266.78],
  ["TopMetal1", 2475.36, 5.00], ["TopMetal1", 2475.36, 2266.78],
  ["TopMetal1", 2552.16, 5.00], ["TopMetal1", 2552.16, 2266.78],
  ["TopMetal1", 2628.96, 5.00], ["TopMetal1", 2628.96, 2266.78],
  ["TopMetal1", 2705.76, 5.00], ["TopMetal1", 2705.76, 2266.78],
  ["TopMetal1", 2782.56, 5.00], ["TopMetal1", 2782.56, 2266.78],
  ["TopMetal1", 2859.36, 5.00], ["TopMetal1", 2859.36, 2266.78],
  ["TopMetal1", 2936.16, 5.00], ["TopMetal1", 2936.16, 2266.78],
  ["TopMetal1", 3012.96, 5.00], ["TopMetal1", 3012.96, 2266.78],
  ["TopMetal1", 3089.76, 5.00], ["TopMetal1", 3089.76, 2266.78],
  ["TopMetal1", 3166.56, 5.00], ["TopMetal1", 3166.56, 2266.78],
]

[[mode]]
name = "func"
sdc = ["constraints/crinum_slc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crinum_slc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Register port crossing between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.ack_level", "u_reg_bridge.req_level"]
reason = "four-phase handshake: the request and acknowledge levels each pass a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.released", "u_reg_bridge.control_alive"]
reason = "each domain's synchronized reset enters the other domain only as the data input of a two-flop synchronizer cleared by that domain's own reset, and the bridge reads its output as a level on that domain's clock: the core side takes no request while it sees the control side in reset, and the control side raises no new acknowledge while it sees the core in reset. No reset of one domain clears a flop of the other"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_we", "u_reg_bridge.held_addr", "u_reg_bridge.held_wdata"]
to = ["u_reg_bridge.access_we", "u_reg_bridge.access_addr", "u_reg_bridge.access_wdata"]
reason = "request fields held by the control side while the request level is high, taken by the core only after that level has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_rdata"]
to = ["u_reg_bridge.reg_rdata"]
reason = "read data held by the core while the acknowledge level is high, captured by the control side only after that level has passed its synchronizer"
