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

# The register port's request and data cross from reg_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n", "rst_n"]
reason = "asynchronous reset pins, each synchronized into both domains"
