include = "signoff/sss_top.limits.toml"
design = "$source/designs/sss_top_eco3.json"
patience = 3

# The tile is not changed by the ECO, so its views are release 2.1's. make eco3-source writes the
# patched copy, make eco3-synth its synthesized netlist and make eco3 the layout.
[vars]
tile = "build/orfs/results/ihp-sg13g2/sss_tile/base"
release = "build/flow_top/results/ihp-sg13g2/sss_top/base"
eco = "build/eco3/results"
source = "build/eco3/source"
layout = "build/eco3/flow/results/ihp-sg13g2/sss_top/eco3"

[files]
synth = "$eco/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["$source/constraints/sss_top.sdc"]

[[mode]]
name = "shift"
sdc = ["$source/constraints/sss_top.sdc"]

# The kit's own SRAM Liberty, which the flow reads too. It writes the read port's
# max_capacitance as a number.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[macro.lib]
slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "sss_tile"
lef = "$tile/sss_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/sss_tile_slow.lib", fast = "$tile/sss_tile_fast.lib", typical = "$tile/sss_tile_typ.lib" }

[[inserted]]
hold = { scan_en = 0, "g_strip*.u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains through the tiles after placement; the RTL ties scan_out and the tiles' scan_in low, and with scan_en at 0 a tile's scan inputs reach no register, so they are held at 0 in the comparison"

[[allow]]
what = "constant_output"
names = ["site_data[7]", "site_data[15]", "site_data[27]", "site_data[28]", "site_data[29]", "site_data[30]",
  "site_data[31]", "site_data[36]", "site_data[37]", "site_data[38]", "site_data[39]",
  "site_data[51]", "site_data[52]", "site_data[53]", "site_data[54]", "site_data[55]", "site_data[56]",
  "site_data[57]", "site_data[58]", "site_data[59]", "site_data[60]", "site_data[61]", "site_data[62]",
  "site_data[63]"]
reason = "the record's unused bits are 0 by its layout (CSARDAS-SSS interface description, section Site records); bits 50 to 48 carry the error record's cause code, and bit 35 carries the adjusted flag from release 2.2 on, so it is no longer listed"

[[coverage.exclude]]
module = "sss_tile_forward"
text = ["even_least[8] ? 8'hFF", "odd_least[8] ? 8'hFF"]
reason = "the forward distance never reaches its saturation at 255: every cell within 7 cells of the map edge is masked (CSARDAS-SSS specification, section Dilation), so f(r,c) is at most min(3(r-7), 3(c-7), 4(120-c)), which is 192 at its largest (rows 71 and below, columns 71 and 72, a map with no hazard), and a hazard only lowers it; the least previous-row term is then at most 196 and never sets bit 8"

# METAL ONLY
# Release 2.1's routed top is the start. The change reconnects spare cells in Metal1 to Metal3,
# so every cell keeps its master and place, the pins and outline stay, and Via3 and every layer
# above it are as released.
[frozen]
start = "$release/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "release 2.2 is a metal-only ECO on release 2.1's top: only Metal1, Via1, Metal2, Via2 and Metal3 may change (CSARDAS-SSS specification, section Metal-only ECO 3 (release 2.2))"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that gain or lose a pin in eco/eco3_mapping.txt: 15 of the release and 12 new ones
# (CSARDAS-SSS specification, section Metal-only ECO 3 (release 2.2)).
[[goal]]
figure = "nets_rerouted"
max = 27
