# CSARDAS-SSS

CSARDAS-SSS is the hazard-map safe-site selector of a lander hazard detection processor, built as one hard macro on IHP SG13G2 at 115 MHz. It takes a 128 x 128 lidar elevation map on a 128-bit AXI4-Stream port, flags hazards by Sobel slope and 3 x 3 roughness, dilates them by a 15-cell disk, runs a 3-4 chamfer distance in two passes, scores every cell by safety and fuel cost, and sends up to eight ranked landing sites as 64-bit records. Four copies of one logic-only tile (`sss_tile`, one 32-column strip each) sit in a top (`sss_top`) with the stream ingest, the halo feeder, four 512x64 SRAMs and the site selector.

![Routed top of the clean sign-off run: four tiles, four SRAMs, the selector in the east region](runs/clean_03_top_final.png)

**Both levels are signed off.** In the clean sign-off run `clean_03` (commit 7cce4da: one `make signoff` from a fresh clone with an empty build folder), `signoff run` gave SIGNOFF PASS for `sss_tile` and for `sss_top`, and the project's own checks passed: flat timing of both levels in both modes, the clock reports of both levels, scan shift through every chain, the four-state check and the window file share (runs/clean_03_signoff.rst). `signoff/pending` is empty. The run before it, `clean_02` (commit 0d06137), gave the same sign-off result, but its flat timing counted the top's port budgets from a mean clock arrival that took in the tiles' registers and read -0.140 ns; the check now counts them from the top's own registers, as the top's sign-off does. The project's timing scripts read the standard-cell Liberty that the flow and sign-off read (the flow platform's revision 0.1.3); the kit's own folder holds revision 0.1.4, against which the block is not timed (see below). The RTL is frozen, with one change after freeze listed in the specification (change 8).

## Targets and results

Figures from the clean sign-off run `clean_03` (runs/clean_03_signoff.rst); the own checks come from its `make checks`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingest of one map | 2,048 cycles | 2,048 | clean_03, bench `workload` |
| Last site record after the map's last beat | at most 2,600 cycles | 2,437 | clean_03, bench |
| Tile sign-off | SIGNOFF PASS | PASS (27 checks) | clean_03 |
| Tile setup / hold, 8.695 ns | met | +0.046 / +0.068 ns | clean_03 |
| Tile DRC, LVS, antennas, IR drop | clean, 1.5% a level | pass, IR drop 0.094% | clean_03 |
| Top sign-off | SIGNOFF PASS | PASS (29 checks) | clean_03 |
| Top setup / hold | met | +0.100 / +0.133 ns | clean_03 |
| Top DRC, LVS, antennas, IR drop, levels | clean, 1.5% a level | pass, IR drop 0.207% | clean_03 |
| Flat timing of both levels | met in both modes | func setup +0.100 ns, hold +0.092 ns; shift setup +12.893, hold +0.092 ns | clean_03, `make flat-timing` |
| Stream port registers' insertion | at most 1.5 ns | 1.409 ns | clean_03, `make top-clock` |
| clk pin to `s_axis_tready` | at most 2.8 ns | 2.768 ns | clean_03, `make top-clock` |
| Every register's insertion | at most 4.6 ns | 1.139 to 1.844 ns (top), 2.390 ns (tile registers) | clean_03 |
| Port registers from the mean | within 0.5 ns | 0.463 ns | clean_03 |
| Tile tree / top tree to tile pins (derived allocations) | 1.4 / 1.3 ns | 1.330 / 1.060 ns | clean_03 |
| Scan shift | every chain | tile 2 x 1,847, top 8 chains of 2,175 to 2,176 flops, pass | clean_03, `make scan-shift` |
| Four-state check, window file share | pass, at most 45% | pass, 26.83% | clean_03 |
| Die outline | frozen at RTL freeze | 720.00 x 1,144.08 and 3,553.92 x 1,776.60 um | clean_03 (goal `die_area_um2` passes) |
| Cells at synthesis | about 17,000 a tile planned | tile 22,513, top's own 17,850 | clean_03 |
| Mutants, coverage | 85% / 70%, 90% | tile 96.7% / 85.0%, top 96.7% / 80.0%; 100% lines and branches | clean_03 |

Open, and not covered by the table: the block is timed with the flow platform's Liberty (revision 0.1.3), the revision that sign-off reads; with the kit's revision 0.1.4 the worst path of run top_08 read 0.182 ns slower, and no run has been timed against 0.1.4. The top's ECO repairs hold to 0.15 ns because the tile's fast view gives a clock-to-output about 0.05 ns later than the tile's netlist (run top_07), whose cause in the view writer was not found.

## Release 1.0

Release 1.0 predates the signed-off run. The databases of `clean_03` have not been run with `signoff run --release` and are not released; its `make handoff` wrote the hand-off views of both levels and read each back.

Released from the databases of `clean_01`, whose flow is that of commit 226c92a; the scripts changed since then only as recorded in the run record (the follow-up ECO of 768addd, and 6813254, which merges duplicated script code with outputs unchanged). Release 1.0 is the tile of `clean_01` and the top of `clean_01` as its best routed database. `signoff run --release` gave SIGNOFF PASS for `sss_tile` (28 checks) and SIGNOFF FAIL for `sss_top` (29 checks pass, electrical fails). The top is not signed off: its electrical check fails (slew up to 3.186 ns and capacitance up to 767 fF on selector nets after detailed routing, cause and next step in runs/clean_01_signoff.rst), and flat timing misses on two reset paths by 0.083 and 0.018 ns. The hand-off views of both levels come from that run (`make handoff`, every view read back).

## Using it

Tools: the `signoff` sign-off command (the project's sign-off: only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD, Yosys and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 PDK. `FLOW_HOME` defaults to `/opt/orfs/flow` and `PDK_ROOT` to `/opt/pdk`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run` on both levels (lock, design and bench, and coverage and mutants at the top), the tile through global placement with its placed check, `signoff run --early` on both levels, and the floorplan check with its failing case, all in `build/ci` and `build/signoff-ci`.

    make signoff SIGNOFF_FLAGS=--record

rebuilds both levels from the checkout to GDS (the tile, its timing views one corner a session, then the top, with the tile's sign-off beside the top's flow), runs `signoff run` on both levels, the project's own checks (four-state simulation, window file share, scan shift, clock reports of both levels, flat timing) and `make handoff`. It took 124 minutes at 8 threads (`NUM_CORES=8 TOP_CORES=8`, run clean_03). `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, against which later runs' record checks compare.

    make handoff

needs both sign-off runs under `build/signoff`. It writes, for each level, GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlists with and without supply pins, SPEF at both corners, SDC for each mode and the scan chain file to `build/handoff`, and reads every view back once (`make handoff-check`: LEF and Liberty in OpenROAD, SDC and SPEF on the netlist in OpenSTA, GDS in KLayout). `make help` lists every target.

## Documents

- `doc/spec.rst`: the specification (function, microarchitecture, size, changes to the plan, RTL freeze), with its chapters `doc/tile_mask.rst`, `doc/tile_distance.rst`, `doc/top.rst`, `doc/floorplan.rst` and `doc/flow.rst`.
- `doc/interface.rst`: everything seen at the ports. `doc/integration.rst`: the integration notes for the chip team.
- `doc/design_review.rst`: the review findings, their fixes and the tests or runs that cover them.
- `doc/verification.rst`, `doc/checks.rst`, `doc/scan.rst`: testbench, own checks, scan.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
