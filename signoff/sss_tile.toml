include = "signoff/sss_tile.limits.toml"
design = "designs/sss_tile.json"

[vars]
tile = "build/orfs/results/ihp-sg13g2/sss_tile/base"

[files]
synth = "$tile/1_2_yosys.v"
odb = "$tile/6_final.odb"
gds = "$tile/6_final.gds"

# The testbench runs the tile inside the top, which holds the SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sss_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sss_tile.sdc"]

# Port budgets derived from the top's (Tile flow and constraints, section Tile constraints)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.5, 3.5]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.5, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after placement; the RTL ties scan_out low"
