include = "signoff/sss_top.limits.toml"
design = "build/eco1/source/designs/sss_top_eco1.json"
patience = 3

# The tile is not changed by the ECO, so its views are release 1.1's. The ECO's netlist and layout
# are written by the physical ECO stage in build/eco1/results.
[vars]
tile = "build/orfs/results/ihp-sg13g2/sss_tile/base"
release = "build/flow_top/results/ihp-sg13g2/sss_top/base"
eco = "build/eco1/results"
source = "build/eco1/source"

[files]
synth = "$eco/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["$source/constraints/sss_top.sdc"]

[[mode]]
name = "shift"
sdc = ["$source/constraints/sss_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "sss_tile"
lef = "$tile/sss_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/sss_tile_slow.lib", fast = "$tile/sss_tile_fast.lib", typical = "$tile/sss_tile_typ.lib" }

# RELEASE 1.1 START
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = ["u_ingest/error_cause*", "u_output/cause*", "u_output._150__617", "u_output._151__618", "u_output._152__619",
  "u_ingest.beat_tlast$_DFF_P_"]
reason = "the ECO adds the three error_cause registers of the ingest and the three cause registers of the record output, which join the clock tree as new sinks, and removes the three tie cells that held site_data[50:48] low; the repair after the ECO sized up release cells on nets that the new logic loads, and the placer moved the beat_tlast register since its larger cell no longer fit where it stood; every other release cell keeps its place. The name is that of release 1.1 as make rebuilds it at 8 threads (run clean_04)"

[[inserted]]
hold = { scan_en = 0, "g_strip*.u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains through the tiles after placement; the RTL ties scan_out and the tiles' scan_in low, and with scan_en at 0 a tile's scan inputs reach no register, so they are held at 0 in the comparison"

[[allow]]
what = "constant_output"
names = ["site_data[7]", "site_data[15]", "site_data[27]", "site_data[28]", "site_data[29]", "site_data[30]",
  "site_data[31]", "site_data[35]", "site_data[36]", "site_data[37]", "site_data[38]", "site_data[39]",
  "site_data[51]", "site_data[52]", "site_data[53]", "site_data[54]", "site_data[55]", "site_data[56]",
  "site_data[57]", "site_data[58]", "site_data[59]", "site_data[60]", "site_data[61]", "site_data[62]",
  "site_data[63]"]
reason = "the record's unused bits are 0 by its layout (CSARDAS-SSS interface description, section Site records); bits 50 to 48 carry the error record's cause code from release 1.2 on"

# ECO SIZE
# The patch itself is 70 cells: 6 registers, 58 cone cells copied from the ECO's synthesis, a tie
# cell for each cause register's reset and an output buffer for each of site_data[50:48]. Repair
# adds buffers and hold cells around them (118 cells in all by the ECO's own count on release
# 1.1, antenna diodes included). The router redraws the changed nets and some of their
# neighbours.
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_moved"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 400

[[coverage.exclude]]
module = "sss_tile_forward"
text = ["even_least[8] ? 8'hFF", "odd_least[8] ? 8'hFF"]
reason = "the forward distance never reaches its saturation at 255: every cell within 7 cells of the map edge is masked (CSARDAS-SSS specification, section Dilation), so f(r,c) is at most min(3(r-7), 3(c-7), 4(120-c)), which is 192 at its largest (rows 71 and below, columns 71 and 72, a map with no hazard), and a hazard only lowers it; the least previous-row term is then at most 196 and never sets bit 8"

[[coverage.exclude]]
module = "sss_selector"
text = ["if (record_free) begin"]
reason = "the wait for a free record register after a map with site count 0 cannot occur: a map is taken only while the selector is idle with no record waiting (busy low), and the collect state never raises record_valid, so record_free is high in every collect cycle; the flush wait has the same line text and is left out with it, although the backpressure run reaches it"
