include = "signoff/sss_top.limits.toml"
design = "designs/sss_top.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/sss_top/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/sss_top/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/sss_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "sss_tile"
lef = "build/views/sss_tile.lef"
gds = "build/views/sss_tile.gds"
lib = { slow = "build/views/sss_tile_slow.lib", typical = "build/views/sss_tile_typ.lib", fast = "build/views/sss_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sss_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sss_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
