kind = "block"
kit = "ihp-sg13g2"
cells = 28000

# The kit's standard-cell Liberty, revision 0.1.4, at every corner
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0                       # 125 MHz grade, release 2.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 5.2]                 # 65% of the period
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "site_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "status_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_ingest_cycles"        # FIGURE ingest_cycles of the workload run
max = 2048

[[goal]]
figure = "bench_site_latency_cycles"  # FIGURE site_latency_cycles of the workload run
max = 2600

[[goal]]
figure = "die_area_um2"               # outline at RTL freeze: 3553.92 x 1776.60 um, 2:1
max = 6314000

[[goal]]
figure = "power_mw"                   # release 3.0: typical corner, workload run, four tiles included
max = 140.0
