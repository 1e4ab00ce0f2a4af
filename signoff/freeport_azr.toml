include = "signoff/freeport_azr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/freeport_azr/base/1_synth.v"
odb = "build/freeport_azr/6_final.odb"
gds = "build/freeport_azr/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after synthesis and the chains are stitched in layout, so the RTL ties the scan ports"
