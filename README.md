# CSARDAS-SSS

CSARDAS-SSS is the hazard-map safe-site selector of a lander hazard detection processor, built as one hard macro on IHP SG13G2 at 115 MHz. It takes a 128 x 128 lidar elevation map on a 128-bit AXI4-Stream port, flags hazards by Sobel slope and 3 x 3 roughness, dilates them by a 15-cell disk, runs a 3-4 chamfer distance in two passes, scores every cell by safety and fuel cost, and sends up to eight ranked landing sites as 64-bit records. Four copies of one logic-only tile (`sss_tile`, one 32-column strip each) sit in a top (`sss_top`) with the stream ingest, the halo feeder, four 512x64 SRAMs and the site selector.

![Routed top of release 1.2: four tiles, four SRAMs, the selector in the east region; ECO 1's cells in green](runs/clean_05_eco1_top.png)

**Release 1.2 is the signed-off build.** It is release 1.1 with ECO 1, which puts the code of the broken malformed-packet rule into bits 50:48 of the error record. In run `clean_05` (commit 959d19a: one `make signoff` from a fresh clone with an empty build folder), `signoff run` gave SIGNOFF PASS for `sss_tile`, for `sss_top` as the checkout rebuilds it (release 1.1) and for the ECO's top (`sss_top_eco1`), and `signoff run --release` passed on the tile and on the ECO's top. The project's own checks passed at both tops: flat timing in both modes, the clock reports, scan shift through every chain, the four-state check (on the patched RTL for the ECO), the window file share, and `make handoff`'s read-back of both releases' views with the accuracy of their timing views (runs/clean_05_release12.rst). `signoff/pending` is empty. The project's timing scripts read the standard-cell Liberty that the flow and sign-off read (the flow platform's revision 0.1.3); the kit's own folder holds revision 0.1.4, against which the block is not timed (see below).

**Release 1.1 is what the checkout builds before the ECO.** The RTL is frozen, with one change after freeze listed in the specification (change 8), and `make` rebuilds release 1.1's routed database from it; ECO 1 is a patch and a scripted stage on that database (below). Run clean_05 rebuilt release 1.1 with every sign-off figure equal to those of clean_04, in which it was first signed off with `--release` at both levels.

## Targets and results

Figures from the release run `clean_05` (runs/clean_05_release12.rst). The tile is the same in both releases. The own checks come from its `make checks`, `make eco1-checks` and `make handoff`.

| Target | Specification | Release 1.1 (top as rebuilt) | Release 1.2 (ECO 1) |
|---|---|---|---|
| Ingest of one map | 2,048 cycles | 2,048 | 2,048 (bench of the patched copy) |
| Last site record after the map's last beat | at most 2,600 cycles | 2,437 | 2,437 |
| Error record cause code | ECO 1: code of the rule in bits 50:48 | 0 (not in release 1.1) | bench `error_cause` and every error record of every run, pass |
| Tile sign-off | SIGNOFF PASS | PASS (28 checks; 29 with `--release`) | same tile |
| Tile setup / hold, 8.695 ns | met | +0.046 / +0.068 ns | same tile |
| Tile DRC, LVS, antennas, IR drop | clean, 1.5% a level | pass, IR drop 0.094% | same tile |
| Top sign-off | SIGNOFF PASS | PASS (30 checks; 31 with `--release` in clean_04 on the same build) | PASS (31 checks, `[frozen]` included; 32 with `--release`) |
| Top setup / hold | met | +0.102 / +0.147 ns | +0.189 / +0.150 ns |
| Top DRC, LVS, antennas, IR drop, levels | clean, 1.5% a level | pass, IR drop 0.203% | pass, IR drop 0.210% |
| ECO changes (sign-off's `[frozen]`) | within the ECO's goals | n/a | 97 cells added, 3 removed, 1 moved, 313 nets rerouted |
| Flat timing of both levels | met in both modes | func +0.102 / +0.092 ns; shift +13.391 / +0.092 ns | func +0.189 / +0.092 ns; shift +13.328 / +0.092 ns |
| Stream port registers' insertion | at most 1.5 ns | 1.467 ns | 1.460 ns |
| clk pin to `s_axis_tready` | at most 2.8 ns | 2.563 ns | 2.522 ns |
| Every register's insertion | at most 4.6 ns | 1.156 to 1.841 ns (top), up to 2.474 ns (tile registers) | 1.163 to 1.842 ns (top), up to 2.474 ns (tile registers) |
| Port registers from the mean | within 0.5 ns | 0.453 ns | 0.448 ns |
| Tile tree / top tree to tile pins (derived allocations) | 1.4 / 1.3 ns | 1.330 / 1.144 ns | 1.330 / 1.144 ns |
| Scan shift | every chain | tile 2 x 1,847; top 8 chains of 2,175 to 2,176 flops | top 8 chains of 2,176 to 2,178 flops |
| Four-state check | pass | pass | pass (patched RTL) |
| Window file share | at most 45% | 26.83% | same tile |
| Die outline | frozen at RTL freeze | 720.00 x 1,144.08 and 3,553.92 x 1,776.60 um | unchanged (`[frozen]` outline) |
| Cells at synthesis | about 17,000 a tile planned | tile 22,513, top's own 17,850 | top's own 17,887 |
| Mutants, coverage | 85% / 70%, 90% | tile 100% / 85.0%, top 96.7% / 80.0%; 100% lines and branches | 96.7% / 80.0%; 100% lines and branches |
| Timing views' clock-to-output against the netlist | within 10 ps (project's check) | at most 7 ps at either level and corner | at most 7 ps at either corner |

Open, and not covered by the table:

- The block is timed with the flow platform's Liberty (revision 0.1.3), the revision that sign-off reads and with which the views are characterized. With the kit's revision 0.1.4 the worst path of run top_08 read 0.182 ns slower, and no run has been timed against 0.1.4.
- The timing views of releases 1.1 and 1.2 have input setup and hold arcs without OCV, because `write_timing_model` sets the SDC's derates aside. Judged with the derates on both sides, they are optimistic by up to 0.640 ns (setup, `scan_en` at the top) and 0.202 ns (hold, `mem_read_data[33]` at the tile). Views written by the current scripts carry the derates in their check arcs and pass view accuracy at both levels and corners on release 1.2's databases with either Liberty revision (run views_01); they serve release 1.3.
- ECO 1's `[frozen]` table names the one release register that the ECO moved in clean_05 (and eco1_01). A rebuild of release 1.1 that differs in any cell, such as one at another thread count, can move another, and the table must then follow.

## Releases

- **1.2**: run `clean_05` at commit 959d19a. ECO 1 on release 1.1's routed top; SIGNOFF PASS and `--release` PASS at the tile and at the ECO's top; views in `build/handoff-1.2`, read back and compared with the netlists.
- **1.1**: run `clean_04` at commit 7c39858, rebuilt unchanged by clean_05; both levels signed off with `signoff run --release`; views in `build/handoff`.
- **1.0**: run `clean_01`, whose top was not signed off (its electrical check failed).

## ECO 1

ECO 1 is the patch `eco/eco1_error_cause.patch` (RTL, reference model, testbench and cases), which `make eco1-source` applies to a copy in `build/eco1/source`, and the scripted stage `make eco1` (`eco/eco1_physical.tcl`) on release 1.1's routed top: the patched RTL is synthesized with the top's own settings, the six new registers' fan-in cones are copied in by register name, the new scan flops are stitched into four of the top's chains, the new cells are legalized with every release cell locked, the touched nets are rerouted, and hold and electrical are repaired on the extraction. `signoff/sss_top_eco1.toml` signs it off with the top's locked limits and a `[frozen]` table whose start is release 1.1's routed top. The tile is untouched. What the chip team sees change is in doc/integration.rst, section "ECO 1".

## Using it

Tools: the `signoff` sign-off command (the project's sign-off: only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD, Yosys and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 PDK. `FLOW_HOME` defaults to `/opt/orfs/flow` and `PDK_ROOT` to `/opt/pdk`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run` on both levels (lock, design and bench, and coverage and mutants at the top), lock, design and bench on ECO 1's patched copy, the tile through global placement with its placed check, `signoff run --early` on both levels, and the floorplan check with its failing case, all in `build/ci` and `build/signoff-ci`.

    make signoff SIGNOFF_FLAGS=--record

rebuilds both levels from the checkout to GDS (the tile, its timing views one corner a session, then the top, with the tile's sign-off beside the top's flow), runs `signoff run` on both levels, the project's own checks (four-state simulation, window file share, scan shift, clock reports of both levels, flat timing) then ECO 1 on the rebuilt top (`make eco1`, `make signoff-eco1`, `make eco1-checks`) and last `make handoff` for both releases. It took 168 minutes at 8 threads (`NUM_CORES=8 TOP_CORES=8`, run clean_05, with the tile's `--release` run beside it); without the ECO, release 1.1 alone took 124 minutes (run clean_03). `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, against which later runs' record checks compare.

    make handoff

needs the three sign-off runs under `build/signoff` and the ECO's database. It writes, for each level, GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlists with and without supply pins, SPEF at both corners, SDC for each mode and the scan chain file, to `build/handoff` for release 1.1 and to `build/handoff-1.2` for release 1.2 (the same tile, the ECO's top), and reads every view back once (`make handoff-check`: LEF and Liberty in OpenROAD, SDC and SPEF on the netlist in OpenSTA, GDS in KLayout). `make view-accuracy` then compares each level's slow and fast Liberty views with its netlist and SPEF, port by port (in release 1.2 the top's only, since its tile is release 1.1's). `make handoff-1.1` and `make handoff-1.2` write one release each. `make help` lists every target.

## Documents

- `doc/spec.rst`: the specification (function, microarchitecture, size, changes to the plan, RTL freeze), with its chapters `doc/tile_mask.rst`, `doc/tile_distance.rst`, `doc/top.rst`, `doc/floorplan.rst` and `doc/flow.rst`.
- `doc/interface.rst`: everything seen at the ports. `doc/integration.rst`: the integration notes for the chip team.
- `doc/design_review.rst`: the review findings, their fixes and the tests or runs that cover them.
- `doc/verification.rst`, `doc/checks.rst`, `doc/scan.rst`: testbench, own checks, scan.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
