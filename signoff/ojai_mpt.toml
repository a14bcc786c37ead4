include = "signoff/ojai_mpt.limits.toml"
design = "design.json"

[files]
synth = "build/ojai_mpt/1_synth.v"
def = "build/ojai_mpt/6_final.def"
gds = "build/ojai_mpt/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ojai_mpt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ojai_mpt_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after the floorplan"

[power]
workload = "test=workload"
