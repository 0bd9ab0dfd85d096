# Partition: tested where it stands in the top's bench, hardened once and placed four times
include = "signoff/slc_partition.limits.toml"
design = "designs/slc_partition.json"

[files]
synth = "build/synth/slc_partition/synth.v"
def = "build/pnr/slc_partition/final.def"
gds = "build/pnr/slc_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/slc_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_partition_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
