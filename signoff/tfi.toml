include = "signoff/tfi.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tfi/synth.v"
odb = "build/tfi/final.odb"
gds = "build/tfi/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tfi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfi_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
