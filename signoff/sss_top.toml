include = "signoff/sss_top.limits.toml"
design = "designs/sss_top.json"
patience = 3

[vars]
tile = "build/orfs/results/ihp-sg13g2/sss_tile/base"
top = "build/flow_top/results/ihp-sg13g2/sss_top/base"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sss_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sss_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "sss_tile"
lef = "$tile/sss_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/sss_tile_slow.lib", fast = "$tile/sss_tile_fast.lib", typical = "$tile/sss_tile_typ.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "g_strip*.u_tile/scan_in*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains through the tiles after placement; the RTL ties scan_out low"
