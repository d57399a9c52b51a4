include = "signoff/sss_tile.limits.toml"
design = "designs/sss_tile.json"

# ECO 2 times the tile with the kit's standard-cell Liberty, revision 0.1.4, in place of the flow
# platform's 0.1.3. The ECO's netlist and layout are written by make eco2-tile in build/eco2/tile.
[vars]
release = "build/orfs/results/ihp-sg13g2/sss_tile/base"
eco = "build/eco2/tile/results"

[files]
synth = "$release/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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

[[coverage.exclude]]
module = "sss_tile_forward"
text = ["even_least[8] ? 8'hFF", "odd_least[8] ? 8'hFF"]
reason = "the forward distance never reaches its saturation at 255: every cell within 7 cells of the map edge is masked (CSARDAS-SSS specification, section Dilation), so f(r,c) is at most min(3(r-7), 3(c-7), 4(120-c)), which is 192 at its largest (rows 71 and below, columns 71 and 72, a map with no hazard), and a hazard only lowers it; the least previous-row term is then at most 196 and never sets bit 8"
