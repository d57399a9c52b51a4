include = "signoff/sss_tile.limits.toml"
design = "designs/sss_tile.json"

[files]
synth = "build/orfs/results/ihp-sg13g2/sss_tile/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/sss_tile/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/sss_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sss_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sss_tile.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
