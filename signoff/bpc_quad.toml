# bpc_quad, the hardened partition: files and settings that follow the implementation
include = "signoff/bpc_quad.limits.toml"
design = "designs/bpc_quad.json"

[files]
synth = "build/bpc_quad/synth.v"
odb = "build/bpc_quad/final.odb"
gds = "build/bpc_quad/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bpc_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpc_quad.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no test-only reset or clock path, since the top multiplexes the resets it sends"
