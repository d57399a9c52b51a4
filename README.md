# CSARDAS-SSS

CSARDAS-SSS is the hazard-map safe-site selector of a lander hazard detection processor, built as one hard macro on IHP SG13G2. Release 2.0 runs at 125 MHz (8.000 ns). It takes a 128 x 128 lidar elevation map on a 128-bit AXI4-Stream port, flags hazards by Sobel slope and 3 x 3 roughness, dilates them by a 15-cell disk, runs a 3-4 chamfer distance in two passes, scores every cell by safety and fuel cost, and sends up to eight ranked landing sites as 64-bit records. Four copies of one logic-only tile (`sss_tile`, one 32-column strip each) sit in a top (`sss_top`) with the stream ingest, the halo feeder, four 512x64 SRAMs and the site selector.

![Placed top of release 2.0 (run clean_13): four tiles, four SRAMs, the ingest at the west edge and the selector in the east region](runs/clean_13_top.png)

**Release 2.0 is signed off at both levels.** It is the 125 MHz grade (8.000 ns) of release 1.3, with the same function (the error record's cause code included), ports, pins, outline, SRAMs, layers, grid, scan and cycle counts, built from synthesis on with the kit's standard-cell Liberty 0.1.4. Its release run `clean_13` (commit a6c0cbf: one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder at the default 8 threads, 115 minutes, exit status 0) gave SIGNOFF PASS at `sss_tile` (28 checks) and at `sss_top` (30 checks), and `signoff run --release` then passed on both (29 and 31 checks). Every one of the project's own checks passed in the same run (four-state simulation, window file share, scan shift, the clock reports of both levels, flat timing), and the hand-off was read back and judged at the slow, typical and fast corners. `signoff/pending` is empty.

No RTL change was needed for the grade. The tile's port budgets were derived again from the flat arrivals at its pins, which took 2.24 ns of input hold padding off its worst path, and the top's `s_axis_tready` register, stream clock branch and stream gate enables were reworked. The top's ECO balances the port registers' clocks on its own extraction of the routed top. The specification's section "125 MHz grade (release 2.0)" lists every change with its run, and runs/clean_13_release20.rst gives the release run.

Release 1.3 (run clean_06, commit 528756e) remains the signed-off build at 115 MHz.

## Targets and results

Release 2.0's figures are from run `clean_13` (runs/clean_13_release20.rst), release 1.3's from run `clean_06`. Both are timed with the kit's standard-cell Liberty 0.1.4, release 1.3 at its own 8.695 ns. Misses are in bold.

| Target | Specification (release 2.0) | Release 2.0 (clean_13) | Release 1.3 (clean_06) |
|---|---|---|---|
| Clock | 125 MHz (8.000 ns); 115 MHz for 1.x | 8.000 ns | 8.695 ns |
| Ingest of one map | 2,048 cycles | 2,048 | 2,048 |
| Last site record after the map's last beat | at most 2,600 cycles | 2,437 | 2,437 |
| Tile sign-off | SIGNOFF PASS | PASS (28 checks; 29 with `--release`) | PASS (29; 30 with `--release`) |
| Tile setup / hold | met | +0.054 / +0.081 ns | +0.017 / +0.036 ns |
| Tile clock pin slew | at most 150 ps | 143.1 ps | 144.1 ps |
| Tile DRC, LVS, antennas, IR drop | clean, 1.5% a level | pass, IR drop 0.101% | pass, IR drop 0.096% |
| Top sign-off | SIGNOFF PASS | PASS (30 checks; 31 with `--release`) | PASS (31; 32 with `--release`) |
| Top setup / hold | met | +0.119 / +0.064 ns | +0.049 / +0.076 ns |
| Top DRC, LVS, antennas, IR drop, levels | clean, 1.5% a level | pass, IR drop 0.387% | pass, IR drop 0.211% |
| Flat timing of both levels | met in both modes, tile inputs within the tile's budgets | func +0.119 / +0.064 ns, shift met; every tile input within its budget | func +0.049 / +0.074 ns |
| Stream port registers' insertion | at most 1.5 ns | 1.402 ns | 1.500 ns |
| clk pin to `s_axis_tready` | at most 2.5 ns (2.8 ns for 1.x) | 2.064 ns | 2.551 ns |
| Every register's insertion | at most 4.6 ns | 1.228 to 1.950 ns (top), up to 2.440 ns (tile registers) | 1.201 to 1.880 ns, up to 2.510 ns |
| Port registers from the mean | within 0.5 ns | 0.399 ns in the clock report, 0.423 ns in sign-off | 0.450 ns |
| Tile tree / top tree to tile pins | 1.4 / 1.3 ns | 1.335 / 1.105 ns | 1.339 / 1.171 ns |
| Scan shift | every chain | tile 2 x 1,847; top 8 chains of 2,176 to 2,177 flops | tile 2 x 1,847; top 2,176 to 2,178 |
| Four-state check | pass | pass | pass |
| Window file share | at most 45% | 26.85% | 26.81% |
| Power, typical corner, workload | reported | 153.02 mW (tile 30.48 mW) | 141.51 mW (tile 28.29 mW) |
| Cells at synthesis | about 17,000 a tile planned | tile 22,514, top's own 17,887 | as 1.2 |
| Mutants, coverage | 85% / 70%, 90% | tile 100% / 85.0%, top 96.7% / 80.0%; 100% lines and branches | the same |
| Timing views against the netlists | check arcs never optimistic, clock-to-output within 10 ps | pass at slow, typical and fast | slow and fast judged, pass |

Open, and not covered by the table:

- The tile's worst setup path has +0.054 ns, from `lane_advance` through the fanout buffers to the window file's row gates, and the top's worst hold path +0.064 ns at `s_axis_tready`, whose path the ECO leaves out of repair. Both are met, with little to spare.
- The port registers are balanced by the top's ECO on the flow's own extraction, and the flow's clock report and sign-off read the port window up to 0.024 ns apart, either way: 0.399 against 0.423 ns in clean_13, 0.522 against 0.502 ns in clean_12 and 0.502 against 0.480 ns in clean_11. The ECO aims at 0.40 ns to leave room for that.
- Detailed routing repeats at one thread count for one input: clean_12's and clean_13's tiles, from the same tile inputs, have the same DEF. A change of text that does not change the constraints' meaning (clean_11's tile SDC, commands reordered) gave a different netlist, with sign-off figures within 0.04 ns.
- The timing views' check arcs are single values that do not follow the input transition, and the earliest clock-to-output arcs are written under `clk` and `!clk` conditions, which another timer may read as one arc.

## Releases

- **2.0**: run `clean_13` at commit a6c0cbf, both levels signed off, `--release` passed on both; the 125 MHz grade of release 1.3, built from synthesis on with Liberty 0.1.4. The commits after a6c0cbf change the port balance's log message numbers (a19c2eb), move the pad insertion and removal of the tree stage and the port balance into shared procedures (bedc07f), and keep the port balance off late drivers that also drive a clock gate (ee42371); the tree stage and the ECO rerun on copies of clean_13's databases at ee42371 gave DEF files equal to clean_13's. The rest are documents and records. Run `clean_11` (commit 40e1d00) was its first release run, with the top not signed off (one clock pin's slew). What changed for the grade is in the specification, section "125 MHz grade (release 2.0)", and in the integration notes, section "Changes from release 1.3".
- **1.3**: run `clean_06` at commit 528756e. Release 1.2 with ECO 2, which signed both levels off with Liberty 0.1.4.
- **1.2**: run `clean_05` at commit 959d19a. Release 1.1 with ECO 1, the error record's cause code.
- **1.1**: run `clean_04` at commit 7c39858. Both levels signed off with the platform's Liberty 0.1.3.
- **1.0**: run `clean_01`, whose top was not signed off (its electrical check failed).

## Rebuilding release 2.0

In a fresh clone of this line (commit a6c0cbf or later) with an empty build folder, on a machine with release 2.0's locked files installed, `make signoff SIGNOFF_FLAGS=--record` at the default 8 threads must exit with status 0, and `git diff --exit-code runs/signoff.csv` must then find the figures of run clean_13 unchanged. Its final netlists and DEF files were:

| File | sha256 in run clean_13 |
|---|---|
| `build/orfs/results/ihp-sg13g2/sss_tile/base/6_final.v` | `8aa400f86fee59c0356fbc76f20fc55e11e997a02580ffa3ac28e2a9fe69c7e3` |
| `build/orfs/results/ihp-sg13g2/sss_tile/base/6_final.def` | `e293964c75d2df84738e49cb1b2dd4369bf1f8e59e49c1462f6846b5b5741bb8` |
| `build/flow_top/results/ihp-sg13g2/sss_top/base/6_final.v` | `b947736d794eacd53681d2d46575e8c83d094f2ad12e704ec3373f63e776733f` |
| `build/flow_top/results/ihp-sg13g2/sss_top/base/6_final.def` | `460ce7411892fbbd3f71bfe5bba78fcc1a512ab6f13545dc594a18f33d82be2f` |

The tile's two files were the same in run clean_12, built from the same tile inputs, and the top's DEF the same in trial 13, which routed clean_12's top at 6 threads with the same ECO. Then run `signoff run -j 4 signoff/LEVEL.toml --release --out build/signoff-release/LEVEL` for `sss_tile` and `sss_top`.

## Rebuilding releases 1.1 to 1.3

Releases 1.1, 1.2 and 1.3 are built from their release commit, e7cb853. That commit holds everything that this line no longer carries: release 1.1's frozen RTL, the ECO 1 patch and the ECO 2 stages in `eco/`, the sign-off configurations of both ECOs, and the `make` targets that chain them. It also holds its own copy of the locked limits, testbench and cases, with the clock at 8.695 ns. Sign-off's `lock` check compares a checkout with the locked files of the machine it runs on, which for this line are release 2.0's. The rebuild must therefore run where no locked files are installed, so that `lock` reads not applicable, as it did in run clean_01.

In a fresh clone with an empty build folder:

    git clone <repository> sss-release-1.3
    cd sss-release-1.3
    git checkout e7cb853
    make signoff SIGNOFF_FLAGS=--record
    git diff --exit-code runs/signoff.csv

Leave `NUM_CORES` and `TOP_CORES` at their default of 8. Another thread count gives other databases, and the `[frozen]` tables of ECO 1 and ECO 2 name cells of the 8-thread build. The byte-for-byte figures below also need the tools that run clean_06 logged (OpenROAD 26Q2, Yosys 0.69).

At that commit `make signoff` rebuilds release 1.1's tile and top, runs ECO 1 and ECO 2 on them, signs off all five levels, runs each release's own checks and writes the three hand-offs: `build/handoff` (1.1), `build/handoff-1.2` and `build/handoff-1.3`. Run clean_06 did this at commit 528756e in 202 minutes. The commits from there to e7cb853 change only the order of the stages and the final test of `make signoff`, the documents and records, and the form of one script whose views came out the same.

The rebuild must reproduce run clean_06:

| Level | Release | Standard-cell Liberty | Sign-off | Setup / hold |
|---|---|---|---|---|
| `sss_tile` | 1.1 and 1.2 | 0.1.3 | SIGNOFF PASS | +0.046 / +0.068 ns |
| `sss_top` | 1.1 | 0.1.3 | SIGNOFF PASS | +0.102 / +0.147 ns |
| `sss_top_eco1` | 1.2 | 0.1.3 | SIGNOFF PASS | +0.189 / +0.150 ns |
| `sss_tile_eco2` | 1.3 | 0.1.4 | SIGNOFF PASS | +0.017 / +0.036 ns |
| `sss_top_eco2` | 1.3 | 0.1.4 | SIGNOFF PASS | +0.049 / +0.076 ns |

`record` reads not applicable, because the run writes its figures. The `git diff` must then find `runs/signoff.csv` unchanged, as in clean_06, where the 15 figures of every level came out equal to the committed rows.

Release 1.1's final netlists and DEF files must come out byte-identical to clean_06's, which were byte-identical to clean_05's:

| File | sha256 in run clean_06 |
|---|---|
| `build/orfs/results/ihp-sg13g2/sss_tile/base/6_final.v` | `077252c60a39c4f227114e50eadeec50b752ab65f924755c08200be9a99316d4` |
| `build/orfs/results/ihp-sg13g2/sss_tile/base/6_final.def` | `561c59ed0bf22c9ea2f49c52b6279b00b728b88f8892f71da8d9e707388166c6` |
| `build/flow_top/results/ihp-sg13g2/sss_top/base/6_final.v` | `1a44fe7ef395e82868a2dfbdadf60054f2d1bdbd74ec7c926bcbb933b5f29239` |
| `build/flow_top/results/ihp-sg13g2/sss_top/base/6_final.def` | `2536984047e0eeb2d4d4602ece12c6595ae39562e3bd7bd400a8c5da437da0c6` |

Every own check of the three releases and all three hand-offs must pass (read-back, and view accuracy of the slow and fast views), and `make signoff` must exit with status 0. Run clean_06 itself exited with 1 only because its last test took the empty `build/failed` folder for a failure. Commit 0820982 mends that test, which has not yet run from start to end.

## Using it

Tools: the `signoff` sign-off command (the project's sign-off: only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD, Yosys and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 PDK. `FLOW_HOME` defaults to `/opt/orfs/flow` and `PDK_ROOT` to `/opt/pdk`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run` on both levels (lock, design and bench, and coverage and mutants at the top), the tile through global placement with its placed check, `signoff run --early` on both levels, and the floorplan check with its failing case, all in `build/ci` and `build/signoff-ci`.

    make signoff SIGNOFF_FLAGS=--record

rebuilds both levels from the checkout to GDS at 8 threads (`NUM_CORES` and `TOP_CORES`), writes the tile's timing views one corner a session, and then runs the top's flow, `signoff run` on each level, the project's own checks (`make checks`: four-state simulation, window file share, scan shift, clock reports of both levels, flat timing) and `make handoff`. A failed check is noted in `build/failed` and stops no other stage, and the target fails at the end if any did. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, against which later runs' record checks compare.

    make handoff

writes, for each level, GDS, abstract LEF with antenna areas, Liberty at the slow, typical and fast corners, netlists with and without supply pins, SPEF at the three corners, SDC for each mode and the scan chain file into `build/handoff`, reads every view back once (`make handoff-check`), and times each level's Liberty views against its netlist and SPEF at every port (`make view-accuracy`). `make help` lists every target.

## Documents

- `doc/spec.rst`: the specification (function, microarchitecture, size, changes to the plan, releases, the 125 MHz grade), with its chapters `doc/tile_mask.rst`, `doc/tile_distance.rst`, `doc/top.rst`, `doc/floorplan.rst` and `doc/flow.rst`.
- `doc/interface.rst`: everything seen at the ports. `doc/integration.rst`: the integration notes for the chip team.
- `doc/design_review.rst`: the review findings, their fixes and the tests or runs that cover them.
- `doc/verification.rst`, `doc/checks.rst`, `doc/scan.rst`: testbench, own checks, scan.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
