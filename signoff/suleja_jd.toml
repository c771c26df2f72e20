include = "signoff/suleja_jd.limits.toml"
design = "design.json"

[files]
synth = "build/suleja_jd/synth.v"
odb = "build/suleja_jd/final.odb"
gds = "build/suleja_jd/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/suleja_jd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/suleja_jd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL drives scan_out low"
