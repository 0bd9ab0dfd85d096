# Top level with its four hardened partitions
include = "signoff/crinum_slc.limits.toml"
design = "designs/crinum_slc.json"

[files]
synth = "build/synth/crinum_slc/synth.v"
def = "build/pnr/crinum_slc/final.def"
gds = "build/pnr/crinum_slc/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "slc_partition"
lef = "build/pnr/slc_partition/views/slc_partition.lef"
gds = "build/pnr/slc_partition/final.gds"
lib = { slow = "build/pnr/slc_partition/views/slc_partition_slow.lib", typical = "build/pnr/slc_partition/views/slc_partition_typ.lib", fast = "build/pnr/slc_partition/views/slc_partition_fast.lib" }

# The chip feeds the supply straps only at their ends, on the north and south edges of the die:
# the least that any chip grid on TopMetal2 gives. Written by scripts/feed_points.py from the
# routed top's DEF.
[power]
sources.VDD = [
  ["TopMetal1", 46.56, 5.00], ["TopMetal1", 46.56, 2221.42],
  ["TopMetal1", 123.36, 5.00], ["TopMetal1", 123.36, 2221.42],
  ["TopMetal1", 200.16, 5.00], ["TopMetal1", 200.16, 2221.42],
  ["TopMetal1", 276.96, 5.00], ["TopMetal1", 276.96, 2221.42],
  ["TopMetal1", 353.76, 5.00], ["TopMetal1", 353.76, 2221.42],
  ["TopMetal1", 430.56, 5.00], ["TopMetal1", 430.56, 2221.42],
  ["TopMetal1", 507.36, 5.00], ["TopMetal1", 507.36, 2221.42],
  ["TopMetal1", 584.16, 5.00], ["TopMetal1", 584.16, 2221.42],
  ["TopMetal1", 660.96, 5.00], ["TopMetal1", 660.96, 2221.42],
  ["TopMetal1", 737.76, 5.00], ["TopMetal1", 737.76, 2221.42],
  ["TopMetal1", 814.56, 5.00], ["TopMetal1", 814.56, 2221.42],
  ["TopMetal1", 891.36, 5.00], ["TopMetal1", 891.36, 2221.42],
  ["TopMetal1", 968.16, 5.00], ["TopMetal1", 968.16, 2221.42],
  ["TopMetal1", 1044.96, 5.00], ["TopMetal1", 1044.96, 2221.42],
  ["TopMetal1", 1121.76, 5.00], ["TopMetal1", 1121.76, 2221.42],
  ["TopMetal1", 1198.56, 5.00], ["TopMetal1", 1198.56, 2221.42],
  ["TopMetal1", 1275.36, 5.00], ["TopMetal1", 1275.36, 2221.42],
  ["TopMetal1", 1352.16, 5.00], ["TopMetal1", 1352.16, 2221.42],
  ["TopMetal1", 1428.96, 5.00], ["TopMetal1", 1428.96, 2221.42],
  ["TopMetal1", 1505.76, 5.00], ["TopMetal1", 1505.76, 2221.42],
  ["TopMetal1", 1582.56, 5.00], ["TopMetal1", 1582.56, 2221.42],
  ["TopMetal1", 1659.36, 5.00], ["TopMetal1", 1659.36, 2221.42],
  ["TopMetal1", 1736.16, 5.00], ["TopMetal1", 1736.16, 2221.42],
  ["TopMetal1", 1812.96, 5.00], ["TopMetal1", 1812.96, 2221.42],
  ["TopMetal1", 1889.76, 5.00], ["TopMetal1", 1889.76, 2221.42],
  ["TopMetal1", 1966.56, 5.00], ["TopMetal1", 1966.56, 2221.42],
  ["TopMetal1", 2043.36, 5.00], ["TopMetal1", 2043.36, 2221.42],
  ["TopMetal1", 2120.16, 5.00], ["TopMetal1", 2120.16, 2221.42],
  ["TopMetal1", 2196.96, 5.00], ["TopMetal1", 2196.96, 2221.42],
  ["TopMetal1", 2273.76, 5.00], ["TopMetal1", 2273.76, 2221.42],
  ["TopMetal1", 2350.56, 5.00], ["TopMetal1", 2350.56, 2221.42],
  ["TopMetal1", 2427.36, 5.00], ["TopMetal1", 2427.36, 2221.42],
  ["TopMetal1", 2504.16, 5.00], ["TopMetal1", 2504.16, 2221.42],
  ["TopMetal1", 2580.96, 5.00], ["TopMetal1", 2580.96, 2221.42],
  ["TopMetal1", 2657.76, 5.00], ["TopMetal1", 2657.76, 2221.42],
  ["TopMetal1", 2734.56, 5.00], ["TopMetal1", 2734.56, 2221.42],
  ["TopMetal1", 2811.36, 5.00], ["TopMetal1", 2811.36, 2221.42],
  ["TopMetal1", 2888.16, 5.00], ["TopMetal1", 2888.16, 2221.42],
  ["TopMetal1", 2964.96, 5.00], ["TopMetal1", 2964.96, 2221.42],
  ["TopMetal1", 3041.76, 5.00], ["TopMetal1", 3041.76, 2221.42],
]
sources.VSS = [
  ["TopMetal1", 84.96, 5.00], ["TopMetal1", 84.96, 2221.42],
  ["TopMetal1", 161.76, 5.00], ["TopMetal1", 161.76, 2221.42],
  ["TopMetal1", 238.56, 5.00], ["TopMetal1", 238.56, 2221.42],
  ["TopMetal1", 315.36, 5.00], ["TopMetal1", 315.36, 2221.42],
  ["TopMetal1", 392.16, 5.00], ["TopMetal1", 392.16, 2221.42],
  ["TopMetal1", 468.96, 5.00], ["TopMetal1", 468.96, 2221.42],
  ["TopMetal1", 545.76, 5.00], ["TopMetal1", 545.76, 2221.42],
  ["TopMetal1", 622.56, 5.00], ["TopMetal1", 622.56, 2221.42],
  ["TopMetal1", 699.36, 5.00], ["TopMetal1", 699.36, 2221.42],
  ["TopMetal1", 776.16, 5.00], ["TopMetal1", 776.16, 2221.42],
  ["TopMetal1", 852.96, 5.00], ["TopMetal1", 852.96, 2221.42],
  ["TopMetal1", 929.76, 5.00], ["TopMetal1", 929.76, 2221.42],
  ["TopMetal1", 1006.56, 5.00], ["TopMetal1", 1006.56, 2221.42],
  ["TopMetal1", 1083.36, 5.00], ["TopMetal1", 1083.36, 2221.42],
  ["TopMetal1", 1160.16, 5.00], ["TopMetal1", 1160.16, 2221.42],
  ["TopMetal1", 1236.96, 5.00], ["TopMetal1", 1236.96, 2221.42],
  ["TopMetal1", 1313.76, 5.00], ["TopMetal1", 1313.76, 2221.42],
  ["TopMetal1", 1390.56, 5.00], ["TopMetal1", 1390.56, 2221.42],
  ["TopMetal1", 1467.36, 5.00], ["TopMetal1", 1467.36, 2221.42],
  ["TopMetal1", 1544.16, 5.00], ["TopMetal1", 1544.16, 2221.42],
  ["TopMetal1", 1620.96, 5.00], ["TopMetal1", 1620.96, 2221.42],
  ["TopMetal1", 1697.76, 5.00], ["TopMetal1", 1697.76, 2221.42],
  ["TopMetal1", 1774.56, 5.00], ["TopMetal1", 1774.56, 2221.42],
  ["TopMetal1", 1851.36, 5.00], ["TopMetal1", 1851.36, 2221.42],
  ["TopMetal1", 1928.16, 5.00], ["TopMetal1", 1928.16, 2221.42],
  ["TopMetal1", 2004.96, 5.00], ["TopMetal1", 2004.96, 2221.42],
  ["TopMetal1", 2081.76, 5.00], ["TopMetal1", 2081.76, 2221.42],
  ["TopMetal1", 2158.56, 5.00], ["TopMetal1", 2158.56, 2221.42],
  ["TopMetal1", 2235.36, 5.00], ["TopMetal1", 2235.36, 2221.42],
  ["TopMetal1", 2312.16, 5.00], ["TopMetal1", 2312.16, 2221.42],
  ["TopMetal1", 2388.96, 5.00], ["TopMetal1", 2388.96, 2221.42],
  ["TopMetal1", 2465.76, 5.00], ["TopMetal1", 2465.76, 2221.42],
  ["TopMetal1", 2542.56, 5.00], ["TopMetal1", 2542.56, 2221.42],
  ["TopMetal1", 2619.36, 5.00], ["TopMetal1", 2619.36, 2221.42],
  ["TopMetal1", 2696.16, 5.00], ["TopMetal1", 2696.16, 2221.42],
  ["TopMetal1", 2772.96, 5.00], ["TopMetal1", 2772.96, 2221.42],
  ["TopMetal1", 2849.76, 5.00], ["TopMetal1", 2849.76, 2221.42],
  ["TopMetal1", 2926.56, 5.00], ["TopMetal1", 2926.56, 2221.42],
  ["TopMetal1", 3003.36, 5.00], ["TopMetal1", 3003.36, 2221.42],
  ["TopMetal1", 3080.16, 5.00], ["TopMetal1", 3080.16, 2221.42],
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
