include = "signoff/rawson_aec.limits.toml"
design = "design.json"

[files]
synth = "build/rawson_aec/synth/rawson_aec.v"
def = "build/rawson_aec/final/rawson_aec.def"
gds = "build/rawson_aec/final/rawson_aec.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains and their enable are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"
