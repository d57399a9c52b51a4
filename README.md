# CSARDAS-SSS

CSARDAS-SSS is the hazard-map safe-site selector of a lander hazard detection processor, built as one hard macro on IHP SG13G2 at 115 MHz. It takes a 128 x 128 lidar elevation map on a 128-bit AXI4-Stream port, flags hazards by Sobel slope and 3 x 3 roughness, dilates them by a 15-cell disk, runs a 3-4 chamfer distance in two passes, scores every cell by safety and fuel cost, and sends up to eight ranked landing sites as 64-bit records. Four copies of one logic-only tile (`sss_tile`, one 32-column strip each) sit in a top (`sss_top`) with the stream ingest, the halo feeder, four 512x64 SRAMs and the site selector.

![Routed top of release 1.1: four tiles, four SRAMs, the selector in the east region](runs/clean_04_top_final.png)

**Both levels are signed off, and release 1.1 is their signed-off build.** In run `clean_04` (commit 7c39858: one `make signoff` from a fresh clone with an empty build folder), `signoff run` gave SIGNOFF PASS for `sss_tile` and for `sss_top`, and so did `signoff run --release` on the same databases. The project's own checks passed: flat timing of both levels in both modes, the clock reports of both levels, scan shift through every chain, the four-state check, the window file share, the hand-off read-back and the accuracy of the timing views (runs/clean_04_release.rst). `signoff/pending` is empty. The project's timing scripts read the standard-cell Liberty that the flow and sign-off read (the flow platform's revision 0.1.3); the kit's own folder holds revision 0.1.4, against which the block is not timed (see below). The RTL is frozen, with one change after freeze listed in the specification (change 8).

## Targets and results

Figures from the release run `clean_04` (runs/clean_04_release.rst); the own checks come from its `make checks` and `make handoff`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingest of one map | 2,048 cycles | 2,048 | clean_04, bench `workload` |
| Last site record after the map's last beat | at most 2,600 cycles | 2,437 | clean_04, bench |
| Tile sign-off | SIGNOFF PASS | PASS (28 checks; 29 with `--release`) | clean_04 |
| Tile setup / hold, 8.695 ns | met | +0.046 / +0.068 ns | clean_04 |
| Tile DRC, LVS, antennas, IR drop | clean, 1.5% a level | pass, IR drop 0.094% | clean_04 |
| Top sign-off | SIGNOFF PASS | PASS (30 checks; 31 with `--release`) | clean_04 |
| Top setup / hold | met | +0.102 / +0.147 ns | clean_04 |
| Top DRC, LVS, antennas, IR drop, levels | clean, 1.5% a level | pass, IR drop 0.203% | clean_04 |
| Flat timing of both levels | met in both modes | func setup +0.102 ns, hold +0.092 ns; shift setup +13.391, hold +0.092 ns | clean_04, `make flat-timing` |
| Stream port registers' insertion | at most 1.5 ns | 1.467 ns | clean_04, `make top-clock` |
| clk pin to `s_axis_tready` | at most 2.8 ns | 2.563 ns | clean_04, `make top-clock` |
| Every register's insertion | at most 4.6 ns | 1.156 to 1.841 ns (top), 2.474 ns (tile registers) | clean_04 |
| Port registers from the mean | within 0.5 ns | 0.453 ns | clean_04 |
| Tile tree / top tree to tile pins (derived allocations) | 1.4 / 1.3 ns | 1.330 / 1.144 ns | clean_04 |
| Scan shift | every chain | tile 2 x 1,847, top 8 chains of 2,175 to 2,176 flops, pass | clean_04, `make scan-shift` |
| Four-state check, window file share | pass, at most 45% | pass, 26.83% | clean_04 |
| Die outline | frozen at RTL freeze | 720.00 x 1,144.08 and 3,553.92 x 1,776.60 um | clean_04 (goal `die_area_um2` passes) |
| Cells at synthesis | about 17,000 a tile planned | tile 22,513, top's own 17,850 | clean_04 |
| Mutants, coverage | 85% / 70%, 90% | tile 100% / 85.0%, top 96.7% / 80.0%; 100% lines and branches | clean_04 |
| Timing views' clock-to-output against the netlist | within 10 ps (project's check) | at most 7 ps at either level and corner | clean_04, `make view-accuracy` |

Open, and not covered by the table:

- The block is timed with the flow platform's Liberty (revision 0.1.3), the revision that sign-off reads and with which the views are characterized. With the kit's revision 0.1.4 the worst path of run top_08 read 0.182 ns slower, and no run has been timed against 0.1.4.
- The timing views' input setup and hold arcs carry no OCV, because `write_timing_model` sets the SDC's derates aside. Against the netlists they are optimistic by up to 0.191 ns (setup) and 0.090 ns (hold) at the top's ports and 0.272 ns and 0.422 ns at the tile's (clean_04, doc/integration.rst). The top's ECO still repairs hold to 0.15 ns, and flat timing, which reads the netlists, passes.

## Release 1.1

Release 1.1 is run `clean_04` at commit 7c39858: both levels signed off with `signoff run --release`, and the hand-off views written by its `make handoff`, read back and compared with the netlists (`make view-accuracy`). Release 1.0 was made from run `clean_01`, whose top was not signed off (its electrical check failed).

## ECO 1 (release 1.2, in progress)

ECO 1 puts the code of the broken malformed-packet rule into bits 50:48 of the error record (the interface description, section "Malformed packets"). It is the patch `eco/eco1_error_cause.patch`, applied to a copy by `make eco1-source`, and the scripted stage `make eco1` on release 1.1's routed top; the checkout itself still builds release 1.1. Run `eco1_01` (runs/eco1_01.rst) ran it on clean_04's top: 118 cells added, 3 tie cells removed, one release cell moved, and SIGNOFF PASS from the ECO's own sign-off configuration (`signoff/sss_top_eco1.toml`, 31 checks, setup +0.189 ns, hold +0.150 ns) on that database, with scan shift, both clock reports and flat timing passing. Release 1.2 is not released: no clean `make signoff` has yet built every level with the ECO in one run, `signoff run --release` has not been run on the ECO's top, and `make handoff` does not yet write its views.

## Using it

Tools: the `signoff` sign-off command (the project's sign-off: only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD, Yosys and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 PDK. `FLOW_HOME` defaults to `/opt/orfs/flow` and `PDK_ROOT` to `/opt/pdk`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run` on both levels (lock, design and bench, and coverage and mutants at the top), lock, design and bench on ECO 1's patched copy, the tile through global placement with its placed check, `signoff run --early` on both levels, and the floorplan check with its failing case, all in `build/ci` and `build/signoff-ci`.

    make signoff SIGNOFF_FLAGS=--record

rebuilds both levels from the checkout to GDS (the tile, its timing views one corner a session, then the top, with the tile's sign-off beside the top's flow), runs `signoff run` on both levels, the project's own checks (four-state simulation, window file share, scan shift, clock reports of both levels, flat timing) and `make handoff`, and then ECO 1 on the rebuilt top (`make eco1`, `make signoff-eco1`, `make eco1-checks`). It took 124 minutes at 8 threads (`NUM_CORES=8 TOP_CORES=8`, run clean_03), and 143 minutes in run clean_04 with both `--release` runs beside it. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, against which later runs' record checks compare.

    make handoff

needs both sign-off runs under `build/signoff`. It writes, for each level, GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlists with and without supply pins, SPEF at both corners, SDC for each mode and the scan chain file to `build/handoff`, and reads every view back once (`make handoff-check`: LEF and Liberty in OpenROAD, SDC and SPEF on the netlist in OpenSTA, GDS in KLayout). `make view-accuracy` then compares each level's slow and fast Liberty views with its netlist and SPEF, port by port. `make help` lists every target.

## Documents

- `doc/spec.rst`: the specification (function, microarchitecture, size, changes to the plan, RTL freeze), with its chapters `doc/tile_mask.rst`, `doc/tile_distance.rst`, `doc/top.rst`, `doc/floorplan.rst` and `doc/flow.rst`.
- `doc/interface.rst`: everything seen at the ports. `doc/integration.rst`: the integration notes for the chip team.
- `doc/design_review.rst`: the review findings, their fixes and the tests or runs that cover them.
- `doc/verification.rst`, `doc/checks.rst`, `doc/scan.rst`: testbench, own checks, scan.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
