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

# RELEASE 1.1 START
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = ["*_eco2", "*_eco2_fanout*", "u_forward._0937_", "fanout11060",
  "u_config.safety_low[34]$_DFF_P_", "u_config.safety_low[40]$_DFF_P_", "u_config.safety_low[41]$_DFF_P_",
  "u_mask.u_line_buffer.west_rows[21]$_DFF_P_", "u_mask.u_line_buffer.west_rows[25]$_DFF_P_",
  "u_mask.u_line_buffer.west_rows[40]$_DFF_P_", "u_row_store.pair[3][3]$_DFF_P_", "u_row_store.pair[4][3]$_DFF_P_",
  "u_row_store.pair[5][12]$_DFF_P_", "u_mask.u_line_buffer.u_west_gate.u_gate_clone7",
  "u_mask.u_line_buffer.u_west_gate.u_gate_clone8", "u_mask.u_line_buffer.u_west_gate.u_gate_clone11",
  "u_mask.u_line_buffer.u_east_gate.u_gate_clone10", "u_config.u_word1_gate.u_gate_clone9",
  "u_config.u_word1_gate.u_gate_clone10", "u_config.u_word1_gate.u_gate_clone11", "u_config.u_word1_gate.u_gate_clone12",
  "u_config.u_word2_gate.u_gate_clone17", "u_forward.u_east_gate.u_gate", "u_row_store.u_shift_gate.u_gate_clone38",
  "u_row_store.u_shift_gate.u_gate_clone39", "u_row_store.u_shift_gate.u_gate_clone40"]
reason = "the clock gate clones whose edge read over 145 ps at the typical corner with 0.1.4 each get a twin that takes half their registers (names ending in _eco2), and the leaf buffers that drive them, left with 9 loads, get a twin of their own (_eco2_fanout); the nine registers and thirteen gate clones listed hang on a twin since; the setup repair sized up a NOR3 and a buffer that then no longer fit in place, so the placer moved them. The names are those of release 1.1 as make rebuilds it at 8 threads"

# ECO SIZE
# The measurement with 0.1.4 (run eco2_01) found one gate clone over the clock slew bound and two
# within 5 ps of it, and eight setup misses behind one input path. The ECO adds a twin to each of
# the three clones and to each of their leaf buffers, and sizes or buffers a few cells for setup
# and for the enables that the twins load. The router redraws the changed nets and some of their
# neighbours.
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 100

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
