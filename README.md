# CSARDAS-SSS

CSARDAS-SSS is the hazard-map safe-site selector of a lander hazard detection processor, built as one hard macro on IHP SG13G2 at 115 MHz. It takes a 128 x 128 lidar elevation map on a 128-bit AXI4-Stream port, flags hazards by Sobel slope and 3 x 3 roughness, dilates them by a 15-cell disk, runs a 3-4 chamfer distance in two passes, scores every cell by safety and fuel cost, and sends up to eight ranked landing sites as 64-bit records. Four copies of one logic-only tile (`sss_tile`, one 32-column strip each) sit in a top (`sss_top`) with the stream ingest, the halo feeder, four 512x64 SRAMs and the site selector.

![Routed top of the clean sign-off run: four tiles, four SRAMs, the selector in the east region](runs/clean_top_final.png)

**The tile is signed off; the top is not.** In the clean sign-off run `clean_01` (flow at commit 226c92a), `signoff run` gave SIGNOFF PASS for `sss_tile` and SIGNOFF FAIL for `sss_top`, whose only failing check is electrical (slew and capacitance on a few long selector nets). Timing, DRC, LVS, antennas, IR drop, clocks and the levels check pass at the top. The project's flat timing across both levels misses by -0.083 ns (setup) and -0.018 ns (hold) on two reset paths. A later rebuild of both levels, run `top_07` (runs/top_07_extracted_electrical.rst, not a clean `make signoff`), repaired slew and capacitance from the extraction's own violator list: the selector's misses are gone and top setup is +0.246 ns, but sign-off still fails on clock pin slew (151.4 ps against 150 on 4 registers) and slew on two SRAM address pins (0.756 ns against 0.595), and flat timing misses by -0.011 ns (setup) and -0.018 ns (hold, a tile output into an SRAM, where the tile's view reads 0.05 ns late). The flow changes for these (25ea718) were run once more on the top's routing stage, run `top_08` (checked with `signoff run --only slack,electrical,clocks`): clock pin slew and the SRAM pins pass and hold reads +0.115 ns, but clock drivers split late in the ECO left setup at -0.189 ns on four gate enables and one buffer drives 9 loads (limit 8). What stands open is listed in `signoff/pending` and below. The RTL is frozen, with one change after freeze listed in the specification (change 8).

## Targets and results

Figures from the clean sign-off run `clean_01` (runs/clean_01_signoff.rst) unless the run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingest of one map | 2,048 cycles | 2,048 | clean_01, bench `workload` |
| Last site record after the map's last beat | at most 2,600 cycles | 2,437 | clean_01, bench |
| Tile sign-off | SIGNOFF PASS | PASS (27 checks; also with `--release`) | clean_01 |
| Tile setup / hold, 8.695 ns | met | +0.046 / +0.068 ns | clean_01 |
| Tile DRC, LVS, antennas, IR drop | clean, 1.5% a level | pass, IR drop 0.094% | clean_01 |
| Top sign-off | SIGNOFF PASS | FAIL: electrical (slew 3.186 ns against 2.507 on 18 pins, cap 767 fF against 600 on 6 pins) | clean_01 |
| Top setup / hold | met | +0.113 / +0.082 ns | clean_01 |
| Top sign-off, later rebuild | SIGNOFF PASS | FAIL: clocks (clock pin slew 151.4 ps against 150 on 4 pins); electrical open (SRAM A_ADDR[8] slew 0.756 ns against 0.595 on 2 pins); setup +0.246, hold +0.082 ns | top_07 |
| Top DRC, LVS, antennas, IR drop, levels | clean, 1.5% a level | pass, IR drop 0.168% | clean_01 |
| Flat timing of both levels | met in both modes | func setup -0.083 ns, hold -0.018 ns (reset paths); shift met | clean_01, `make flat-timing` |
| Flat timing of both levels, later rebuild | met in both modes | func setup -0.011 ns (selector clock gate enable), hold -0.018 ns (tile output into SRAM); shift met | top_07, `make flat-timing` |
| Stream port registers' insertion | at most 1.5 ns | 1.454 ns | clean_01, `make top-clock` |
| clk pin to `s_axis_tready` | at most 2.8 ns | 2.634 ns | clean_01, `make top-clock` |
| Every register's insertion | at most 4.6 ns | 1.16 to 1.89 ns (top), 2.49 ns (tile registers) | clean_01 |
| Port registers from the mean | within 0.5 ns | 0.477 ns | clean_01 |
| Tile tree / top tree to tile pins (derived allocations) | 1.4 / 1.3 ns | 1.340 / 1.147 ns | clean_01 |
| Scan shift | every chain | tile 2 x 1,847, top 8 chains of 2,175 to 2,176 flops, pass | clean_01, `make scan-shift` |
| Four-state check, window file share | pass, at most 45% | pass, 26.83% | clean_01 |
| Die outline | frozen at RTL freeze | 720.00 x 1,144.08 and 3,553.92 x 1,776.60 um | clean_01 (goal `die_area_um2` passes) |
| Cells at synthesis | about 17,000 a tile planned | tile 22,513, top's own 17,850 | clean_01 |
| Mutants, coverage | 85% / 70%, 90% | tile 96.7% / 85.0%, top 96.7% / 80.0%; 100% lines and branches | clean_01 |

## Release 1.0

Released from the databases of `clean_01`, whose flow is that of commit 226c92a; the scripts changed since then only as recorded in the run record (the follow-up ECO of 768addd, and 6813254, which merges duplicated script code with outputs unchanged). Release 1.0 is the tile of `clean_01` and the top of `clean_01` as its best routed database. `signoff run --release` gave SIGNOFF PASS for `sss_tile` (28 checks) and SIGNOFF FAIL for `sss_top` (29 checks pass, electrical fails). The top is not signed off: its electrical check fails (slew up to 3.186 ns and capacitance up to 767 fF on selector nets after detailed routing, cause and next step in runs/clean_01_signoff.rst), and flat timing misses on two reset paths by 0.083 and 0.018 ns. The hand-off views of both levels come from that run (`make handoff`, every view read back).

## Using it

Tools: the `signoff` sign-off command (the project's sign-off: only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD, Yosys and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 PDK. `FLOW_HOME` defaults to `/opt/orfs/flow` and `PDK_ROOT` to `/opt/pdk`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run` on both levels (lock, design and bench, and coverage and mutants at the top), the tile through global placement with its placed check, `signoff run --early` on both levels, and the floorplan check with its failing case, all in `build/ci` and `build/signoff-ci`.

    make signoff SIGNOFF_FLAGS=--record

rebuilds both levels from the checkout to GDS (the tile, its timing views one corner a session, then the top, with the tile's sign-off beside the top's flow), runs `signoff run` on both levels, the project's own checks (four-state simulation, window file share, scan shift, clock reports of both levels, flat timing) and `make handoff`. It takes about two and a half hours at 4 to 8 threads. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, against which later runs' record checks compare.

    make handoff

needs both sign-off runs under `build/signoff`. It writes, for each level, GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlists with and without supply pins, SPEF at both corners, SDC for each mode and the scan chain file to `build/handoff`, and reads every view back once (`make handoff-check`: LEF and Liberty in OpenROAD, SDC and SPEF on the netlist in OpenSTA, GDS in KLayout). `make help` lists every target.

## Documents

- `doc/spec.rst`: the specification (function, microarchitecture, size, changes to the plan, RTL freeze), with its chapters `doc/tile_mask.rst`, `doc/tile_distance.rst`, `doc/top.rst`, `doc/floorplan.rst` and `doc/flow.rst`.
- `doc/interface.rst`: everything seen at the ports. `doc/integration.rst`: the integration notes for the chip team.
- `doc/design_review.rst`: the review findings, their fixes and the tests or runs that cover them.
- `doc/verification.rst`, `doc/checks.rst`, `doc/scan.rst`: testbench, own checks, scan.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
