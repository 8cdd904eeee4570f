include = "signoff/rcal.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rcal/synth.v"
odb = "build/rcal/final.odb"
gds = "build/rcal/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rcal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcal_shift.sdc"]

# scan chains are stitched by location after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and stitched after global placement"

[power]
workload = "test=workload"
