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
input_ns = [-0.25, 3.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.25, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# SRAM read data and the configuration inputs arrive earliest: the read data from the read
# register beside the macro, the configuration from the top's registers nearest the clk pin.
[[timing.port]]
name = "mem_read_data*"
modes = ["func"]
input_ns = [-0.45, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "mem_read_data*"
modes = ["shift"]
input_ns = [-0.45, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "lane_config_*"
modes = ["func"]
input_ns = [-0.35, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "lane_config_*"
modes = ["shift"]
input_ns = [-0.35, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after placement; the RTL ties scan_out low"

[[coverage.exclude]]
module = "sss_tile_forward"
text = ["even_least[8] ? 8'hFF", "odd_least[8] ? 8'hFF"]
reason = "the forward distance never reaches its saturation at 255: every cell within 7 cells of the map edge is masked (CSARDAS-SSS specification, section Dilation), so f(r,c) is at most min(3(r-7), 3(c-7), 4(120-c)), which is 192 at its largest (rows 71 and below, columns 71 and 72, a map with no hazard), and a hazard only lowers it; the least previous-row term is then at most 196 and never sets bit 8"
