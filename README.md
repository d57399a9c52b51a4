# CSARDAS-SSS

CSARDAS-SSS is the hazard-map safe-site selector of a lander hazard detection processor, built as one hard macro on IHP SG13G2 at 115 MHz. It takes a 128 x 128 lidar elevation map on a 128-bit AXI4-Stream port, flags hazards by Sobel slope and 3 x 3 roughness, dilates them by a 15-cell disk, runs a 3-4 chamfer distance in two passes, scores every cell by safety and fuel cost, and sends up to eight ranked landing sites as 64-bit records. Four copies of one logic-only tile (`sss_tile`, one 32-column strip each) sit in a top (`sss_top`) with the stream ingest, the halo feeder, four 512x64 SRAMs and the site selector.

![Routed top of release 1.3: four tiles, four SRAMs, the selector in the east region](runs/eco2_02_top.png)

**Release 1.3 is the signed-off build.** It is release 1.2 with ECO 2, which signs both levels off with the kit's standard-cell Liberty, revision 0.1.4, in place of the flow platform's 0.1.3 that releases 1.1 and 1.2 were built with. The RTL and the function are release 1.2's. ECO 2 is a scripted repair of release 1.1's routed tile and of release 1.2's routed top (below). In run `clean_06` (commit 528756e: one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder, 202 minutes at the default 8 threads), `signoff run` gave SIGNOFF PASS for all five levels: `sss_tile` and `sss_top` (release 1.1), `sss_top_eco1` (release 1.2), and ECO 2's tile (`sss_tile_eco2`) and top (`sss_top_eco2`). Every own check of the three releases passed, and `make handoff` read back all three releases and passed their view accuracy. The run ended with exit status 1 only because its last test took the empty `build/failed` folder for a failure, which commit 0820982 mends (runs/clean_06_release13.rst). `signoff run --release` passed on ECO 2's tile and top in run `eco2_02`, on the same databases, which clean_06 rebuilt byte for byte. Release 1.3's own checks used 0.1.4 throughout: flat timing in both modes, both clock reports, scan shift through every chain, the four-state check, the window file share, and `make handoff-1.3`'s read-back and view accuracy. `signoff/pending` is empty.

**Releases 1.1 and 1.2 are what the checkout builds before ECO 2.** The RTL is frozen, with one change after freeze listed in the specification (change 8), and `make` rebuilds release 1.1's routed databases from it. ECO 1 (release 1.2) and ECO 2 (release 1.3) are scripted stages on those databases. Run clean_05 rebuilt release 1.1 with every sign-off figure equal to clean_04's, and signed off release 1.2. The GDS files of the two runs differed only in the dates that KLayout writes, which every GDS step now clears (runs/clean_05_gds_dates.rst).

## Targets and results

All figures are from run `clean_06` (runs/clean_06_release13.rst), which gave the same figures as clean_05 for releases 1.1 and 1.2 and as eco2_02 for release 1.3; `--release` results are from the runs named. Releases 1.1 and 1.2 share the tile, and 1.3 has the tile's ECO. Timing of 1.1 and 1.2 is with Liberty 0.1.3, of 1.3 with 0.1.4.

| Target | Specification | Release 1.1 (top as rebuilt) | Release 1.2 (ECO 1) | Release 1.3 (ECO 2) |
|---|---|---|---|---|
| Ingest of one map | 2,048 cycles | 2,048 | 2,048 (bench of the patched copy) | 2,048 |
| Last site record after the map's last beat | at most 2,600 cycles | 2,437 | 2,437 | 2,437 |
| Error record cause code | ECO 1: code of the rule in bits 50:48 | 0 (not in release 1.1) | bench `error_cause` and every error record of every run, pass | as 1.2 |
| Tile sign-off | SIGNOFF PASS | PASS (28 checks; 29 with `--release`) | same tile | PASS (29 checks, `[frozen]` included; 30 with `--release`) |
| Tile setup / hold, 8.695 ns | met | +0.046 / +0.068 ns | same tile | +0.017 / +0.036 ns |
| Tile clock pin slew | at most 150 ps (sign-off) | under 150 ps | same tile | 144.1 ps (152.5 ps before the ECO) |
| Tile DRC, LVS, antennas, IR drop | clean, 1.5% a level | pass, IR drop 0.094% | same tile | pass, IR drop 0.096% |
| Top sign-off | SIGNOFF PASS | PASS (30 checks; 31 with `--release` in clean_04 on the same build) | PASS (31 checks, `[frozen]` included; 32 with `--release`) | PASS (31 checks, `[frozen]` included; 32 with `--release`) |
| Top setup / hold | met | +0.102 / +0.147 ns | +0.189 / +0.150 ns | +0.049 / +0.076 ns |
| Top DRC, LVS, antennas, IR drop, levels | clean, 1.5% a level | pass, IR drop 0.203% | pass, IR drop 0.210% | pass, IR drop 0.211%; nets into the tiles judged for antennas (10 diodes added) |
| ECO changes (sign-off's `[frozen]`) | within the ECO's goals | n/a | 97 cells added, 3 removed, 1 moved, 313 nets rerouted | tile 8 added, 0 removed, 2 moved, 47 nets; top 2 added (and 10 diodes), 0 removed, 1 moved, 60 nets |
| Flat timing of both levels | met in both modes | func +0.102 / +0.092 ns; shift +13.391 / +0.092 ns | func +0.189 / +0.092 ns; shift +13.328 / +0.092 ns | func +0.049 / +0.074 ns; shift +13.208 / +0.074 ns |
| Stream port registers' insertion | at most 1.5 ns | 1.467 ns | 1.460 ns | 1.500 ns |
| clk pin to `s_axis_tready` | at most 2.8 ns | 2.563 ns | 2.522 ns | 2.551 ns |
| Every register's insertion | at most 4.6 ns | 1.156 to 1.841 ns (top), up to 2.474 ns (tile registers) | 1.163 to 1.842 ns (top), up to 2.474 ns (tile registers) | 1.201 to 1.880 ns (top), up to 2.510 ns (tile registers) |
| Port registers from the mean | within 0.5 ns | 0.453 ns | 0.448 ns | 0.450 ns |
| Tile tree / top tree to tile pins (derived allocations) | 1.4 / 1.3 ns | 1.330 / 1.144 ns | 1.330 / 1.144 ns | 1.339 / 1.171 ns |
| Scan shift | every chain | tile 2 x 1,847; top 8 chains of 2,175 to 2,176 flops | top 8 chains of 2,176 to 2,178 flops | tile 2 x 1,847; top 8 chains of 2,176 to 2,178 flops |
| Four-state check | pass | pass | pass (patched RTL) | pass (release 1.2's RTL) |
| Window file share | at most 45% | 26.83% | same tile | 26.81% |
| Die outline | frozen at RTL freeze | 720.00 x 1,144.08 and 3,553.92 x 1,776.60 um | unchanged (`[frozen]` outline) | unchanged (`[frozen]` outline, both levels) |
| Cells at synthesis | about 17,000 a tile planned | tile 22,513, top's own 17,850 | top's own 17,887 | as 1.2 (no new synthesis) |
| Mutants, coverage | 85% / 70%, 90% | tile 100% / 85.0%, top 96.7% / 80.0%; 100% lines and branches | 96.7% / 80.0%; 100% lines and branches | tile 100% / 85.0%, top 96.7% / 80.0%; 100% lines and branches |
| Timing views against the netlists (project's check) | check arcs never optimistic, clock-to-output within 10 ps | views as built: at most 7 ps clock-to-output, check arcs not judged under derates; views written again by `make handoff`: pass | as 1.1 | pass: no check arc optimistic, clock-to-output within 3 ps, both levels and corners |

Open, and not covered by the table:

- `make signoff` with the mended final test has not run from start to end; clean_06, at commit 528756e, ran every stage and check with the test that failed it. `--release` did not run in clean_06 (see the release runs named above, on identical databases).
- The stream port registers' insertion reads 1.500 ns in release 1.3 against the limit of 1.5 ns (0.1.4 clock buffers are slower than 0.1.3's; 1.460 ns in release 1.2). The clock report passes it, and ECO 2 left the top's tree as it was.
- The timing views' clock-to-output arcs read up to 3 ps earlier than the netlists (within the 10 ps rule). A Liberty delay arc serves both the latest and the earliest arrival, so "never optimistic" holds for the check arcs, which are judged to 1 ps. The check arcs are single values that do not follow the input transition: a parent driver slower than `sg13g2_buf_4` can make a setup arc slightly optimistic. The earliest clock-to-output arcs are written under `clk` and `!clk` conditions, which OpenSTA reads as two arcs; another timer may keep only the latest. The typical views are read back but not judged.
- The `[frozen]` tables of ECO 1 and ECO 2 name cells of the release builds (moved cells, the clock twins' sinks). A rebuild of releases 1.1 and 1.2 that differs in any cell, such as one at another thread count, needs them written again.
- ECO 2's own timing reads the top's fast-corner port paths about 11 ps apart from sign-off (one port-budget register for both corners in one session, run eco2_00); the top's hold margin of 0.05 ns covers it.

## Releases

- **1.3**: run `clean_06` at commit 528756e, first made by run `eco2_02` on clean_05's databases. ECO 2 on release 1.1's routed tile and release 1.2's routed top, with Liberty 0.1.4; SIGNOFF PASS at both levels, and `--release` PASS in eco2_02; views in `build/handoff-1.3`, read back and judged under derates.
- **1.2**: run `clean_05` at commit 959d19a. ECO 1 on release 1.1's routed top; SIGNOFF PASS and `--release` PASS at the tile and at the ECO's top; views in `build/handoff-1.2`.
- **1.1**: run `clean_04` at commit 7c39858, rebuilt unchanged by clean_05; both levels signed off with `signoff run --release`; views in `build/handoff`.
- **1.0**: run `clean_01`, whose top was not signed off (its electrical check failed).

## ECO 2

ECO 2 changes no RTL. `make eco2-tile` and `make eco2-top` run `eco/eco2_repair.tcl` on release 1.1's routed tile and on release 1.2's routed top, each with the level's own flow settings and the kit's Liberty (`eco/eco2_tile.mk`, `eco/eco2_top.mk`). It times on the flow's extraction with sign-off's port budgets (`eco/eco2_extract.tcl`), gives the clock drivers whose edge is too slow with 0.1.4 a twin that takes half their registers, sizes cells in place for setup before it buffers, repairs hold and electrical, and routes the changed nets again with every release cell locked. At the top it first takes the tile pins' antenna areas from ECO 2's tile abstract. `signoff/sss_tile_eco2.toml` and `signoff/sss_top_eco2.toml` sign the levels off with their locked limits, the kit's Liberty at the three default corners (and the kit's SRAM Liberty at the top) and `[frozen]` tables whose starts are the release databases. What the chip team sees change, the library revision, how to derate the views and their antenna data are in doc/integration.rst, section "ECO 2".

## ECO 1

ECO 1 is the patch `eco/eco1_error_cause.patch` (RTL, reference model, testbench and cases), which `make eco1-source` applies to a copy in `build/eco1/source`, and the scripted stage `make eco1` (`eco/eco1_physical.tcl`) on release 1.1's routed top: the patched RTL is synthesized with the top's own settings, the six new registers' fan-in cones are copied in by register name, the new scan flops are stitched into four of the top's chains, the new cells are legalized with every release cell locked, the touched nets are rerouted, and hold and electrical are repaired on the extraction. `signoff/sss_top_eco1.toml` signs it off with the top's locked limits and a `[frozen]` table whose start is release 1.1's routed top. The tile is untouched. What the chip team sees change is in doc/integration.rst, section "ECO 1".

## Using it

Tools: the `signoff` sign-off command (the project's sign-off: only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD, Yosys and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 PDK. `FLOW_HOME` defaults to `/opt/orfs/flow` and `PDK_ROOT` to `/opt/pdk`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run` on both levels (lock, design and bench, and coverage and mutants at the top), lock, design and bench on ECO 1's patched copy, lock and design on ECO 2's configurations, the tile through global placement with its placed check, `signoff run --early` on both levels, and the floorplan check with its failing case, all in `build/ci` and `build/signoff-ci`.

    make signoff SIGNOFF_FLAGS=--record

rebuilds both levels from the checkout to GDS at the releases' thread count (`NUM_CORES` and `TOP_CORES` default to 8), writes the tile's timing views one corner a session, and then runs the rest side by side as its inputs become ready (at most three stages at a time): the top's flow, ECO 1 on the rebuilt top, ECO 2 on the rebuilt tile and then on ECO 1's top, `signoff run` on each of the five levels, each release's own checks (`make checks`, `make eco1-checks`, `make eco2-checks`: four-state simulation, window file share, scan shift, clock reports of both levels, flat timing) and last `make handoff` for the three releases. A failed check is noted in `build/failed` and stops no other stage, and the target fails at the end if any did. Run clean_06 took 202 minutes for the three releases (clean_05, with releases 1.1 and 1.2 only and its stages one after the other, took 168). `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, against which later runs' record checks compare.

    make handoff

needs the five sign-off runs under `build/signoff` and the ECOs' databases. It writes, for each level, GDS, abstract LEF with antenna areas, Liberty at the slow, typical and fast corners, netlists with and without supply pins, SPEF at both corners, SDC for each mode and the scan chain file, to `build/handoff` for release 1.1, `build/handoff-1.2` for release 1.2 and `build/handoff-1.3` for release 1.3, and reads every view back once (`make handoff-check`: LEF and Liberty in OpenROAD, SDC and SPEF on the netlist in OpenSTA, GDS in KLayout). `make view-accuracy` then times each level's slow and fast Liberty views against its netlist and SPEF, every arc at every port, under sign-off's derates (in release 1.2 the top's only, since its tile is release 1.1's). Release 1.3's views are characterized with Liberty 0.1.4, those of 1.1 and 1.2 with 0.1.3. `make handoff-1.1`, `handoff-1.2` and `handoff-1.3` write one release each. `make help` lists every target.

## Documents

- `doc/spec.rst`: the specification (function, microarchitecture, size, changes to the plan, RTL freeze), with its chapters `doc/tile_mask.rst`, `doc/tile_distance.rst`, `doc/top.rst`, `doc/floorplan.rst` and `doc/flow.rst`.
- `doc/interface.rst`: everything seen at the ports. `doc/integration.rst`: the integration notes for the chip team.
- `doc/design_review.rst`: the review findings, their fixes and the tests or runs that cover them.
- `doc/verification.rst`, `doc/checks.rst`, `doc/scan.rst`: testbench, own checks, scan.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
