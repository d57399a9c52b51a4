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
reason = "the record's unused bits are 0 by its layout (CSARDAS-SSS interface description, section Site records); bits 50 to 48 carry the error record's cause code"


[[coverage.exclude]]
module = "sss_tile_forward"
text = ["even_least[8] ? 8'hFF", "odd_least[8] ? 8'hFF"]
reason = "the forward distance never reaches its saturation at 255: every cell within 7 cells of the map edge is masked (CSARDAS-SSS specification, section Dilation), so f(r,c) is at most min(3(r-7), 3(c-7), 4(120-c)), which is 192 at its largest (rows 71 and below, columns 71 and 72, a map with no hazard), and a hazard only lowers it; the least previous-row term is then at most 196 and never sets bit 8"

# The project's own case beside the locked ones: a map above 32767 in every strip, so that bit 15 of
# each stored elevation row reaches the outputs (tests/cases/high_plateau, from model/gen_cases.py).
[[extra_bench]]
top = "sss_tb"
files = ["tb/sss_tb.sv"]
inc = ["rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=high_plateau"]

# The project's own case: an eight-pick map with site_ready low from the offer of its sixth record, so
# that the selector's flush state waits for a free record register (tests/cases/flush_wait, from
# model/gen_cases.py).
[[extra_bench]]
top = "sss_tb"
files = ["tb/sss_tb.sv"]
inc = ["rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=flush_wait"]
