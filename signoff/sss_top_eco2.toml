include = "signoff/sss_top.limits.toml"
design = "build/eco1/source/designs/sss_top_eco1.json"
patience = 3

# ECO 2 times the top with the kit's standard-cell Liberty, revision 0.1.4, and with ECO 2's tile.
# Its RTL is ECO 1's, so the design description and the synthesized netlist are ECO 1's. The ECO's
# netlist and layout are written by make eco2-top in build/eco2/top.
[vars]
tile = "build/eco2/tile/results"
release = "build/eco1/results"
eco = "build/eco2/top/results"
source = "build/eco1/source"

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

[[mode]]
name = "func"
sdc = ["$source/constraints/sss_top.sdc"]

[[mode]]
name = "shift"
sdc = ["$source/constraints/sss_top.sdc"]

# The kit's own SRAM Liberty, which writes the read port's max_capacitance as a number.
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

# RELEASE 1.2 START
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = ["u_selector.u_list.fanout11845"]
reason = "the setup repair sized up the buffer that drives the candidate list's gate enables behind insert_entry[0], and the placer moved it since the larger cell no longer fit where it stood; the ECO adds no clock tree cell. The name is that of release 1.2 as make rebuilds it at 8 threads"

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
# The measurement with 0.1.4 (run eco2_01) found ten setup misses at the candidate list's gate
# enables behind one insert register, and no clock, hold or electrical miss. The ECO sizes the few
# cells of that path and buffers what sizing leaves. The tile's new antenna data shows three top
# nets into tile pins over the antenna ratio, which get diodes (sign-off does not count diodes as
# cells). The router redraws the changed nets and some of their neighbours.
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 120

[[coverage.exclude]]
module = "sss_tile_forward"
text = ["even_least[8] ? 8'hFF", "odd_least[8] ? 8'hFF"]
reason = "the forward distance never reaches its saturation at 255: every cell within 7 cells of the map edge is masked (CSARDAS-SSS specification, section Dilation), so f(r,c) is at most min(3(r-7), 3(c-7), 4(120-c)), which is 192 at its largest (rows 71 and below, columns 71 and 72, a map with no hazard), and a hazard only lowers it; the least previous-row term is then at most 196 and never sets bit 8"

[[coverage.exclude]]
module = "sss_selector"
text = ["if (record_free) begin"]
reason = "the wait for a free record register after a map with site count 0 cannot occur: a map is taken only while the selector is idle with no record waiting (busy low), and the collect state never raises record_valid, so record_free is high in every collect cycle; the flush wait has the same line text and is left out with it, although the backpressure run reaches it"
