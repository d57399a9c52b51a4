# CSARDAS-SSS

CSARDAS-SSS is the hazard-map safe-site selector of a lander hazard detection processor, built as one hard macro on IHP SG13G2. Releases 2.0 and 2.1 run at 125 MHz (8.000 ns). It takes a 128 x 128 lidar elevation map on a 128-bit AXI4-Stream port, flags hazards by Sobel slope and 3 x 3 roughness, dilates them by a 15-cell disk, runs a 3-4 chamfer distance in two passes, scores every cell by safety and fuel cost, and sends up to eight ranked landing sites as 64-bit records. Four copies of one logic-only tile (`sss_tile`, one 32-column strip each) sit in a top (`sss_top`) with the stream ingest, the halo feeder, four 512x64 SRAMs and the site selector.

![Placed top of release 2.1 (run clean_15): four tiles, four SRAMs, the ingest at the west edge, the selector in the east region, and the spare groups as small green squares](runs/clean_15_top.png)

**Release 2.1 is signed off at both levels.** It is release 2.0 with groups of spare cells in both levels, so that a later fix of a few gates and flops can be made in the metal and via layers alone: 24 groups of 16 cells in each tile and 66 at the top, every standard cell within 150 um of a group. Function, ports, pins, outline, SRAMs, layers, budgets and cycle counts are those of release 2.0, and the RTL is the same. Its release run `clean_15` (commit f1e8187: one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder at the default 8 threads, 113 minutes, exit status 0) gave SIGNOFF PASS at `sss_tile` (28 checks) and at `sss_top` (30 checks), and `signoff run --release` then passed on both (29 and 31 checks). Every one of the project's own checks passed in the same run (four-state simulation, window file share, scan shift through the longer chains, the clock reports of both levels, flat timing), and the hand-off, with a spare-cell list for each level, was read back and judged at the slow, typical and fast corners. `signoff/pending` is empty. The specification's section "Spare cells (release 2.1)" gives the groups and their rules, and runs/clean_15_release21.rst the release run.

Release 2.0 (run clean_13, commit a6c0cbf) remains signed off at 125 MHz without spare cells, and release 1.3 (run clean_06, commit 528756e) at 115 MHz.

## Targets and results

Release 2.1's figures are from run `clean_15` (runs/clean_15_release21.rst), release 2.0's from run `clean_13`. Both are timed with the kit's standard-cell Liberty 0.1.4 at 8.000 ns. Misses are in bold.

| Target | Specification | Release 2.1 (clean_15) | Release 2.0 (clean_13) |
|---|---|---|---|
| Clock | 125 MHz (8.000 ns) | 8.000 ns | 8.000 ns |
| Ingest of one map | 2,048 cycles | 2,048 | 2,048 |
| Last site record after the map's last beat | at most 2,600 cycles | 2,437 | 2,437 |
| Tile sign-off | SIGNOFF PASS | PASS (28 checks; 29 with `--release`) | PASS (28 checks; 29 with `--release`) |
| Tile setup / hold | met | +0.149 / +0.080 ns | +0.054 / +0.081 ns |
| Tile clock pin slew | at most 150 ps | 147.7 ps | 143.1 ps |
| Tile DRC, LVS, antennas, IR drop | clean, 1.5% a level | pass, IR drop 0.099% | pass, IR drop 0.101% |
| Top sign-off | SIGNOFF PASS | PASS (30 checks; 31 with `--release`) | PASS (30 checks; 31 with `--release`) |
| Top setup / hold | met | +0.214 / +0.055 ns | +0.119 / +0.064 ns |
| Top DRC, LVS, antennas, IR drop, levels | clean, 1.5% a level | pass, IR drop 0.227% | pass, IR drop 0.387% |
| Flat timing of both levels | met in both modes, tile inputs within the tile's budgets | func +0.214 / +0.055 ns, shift met; every tile input within its budget | func +0.119 / +0.064 ns, shift met; every tile input within its budget |
| Stream port registers' insertion | at most 1.5 ns | 1.446 ns | 1.402 ns |
| clk pin to `s_axis_tready` | at most 2.5 ns | 2.049 ns | 2.064 ns |
| Every register's insertion | at most 4.6 ns | 1.139 to 1.957 ns (top), up to 2.401 ns (tile registers) | 1.228 to 1.950 ns (top), up to 2.440 ns (tile registers) |
| Port registers from the mean | within 0.5 ns | 0.428 ns in the clock report, 0.407 ns in sign-off | 0.399 ns in the clock report, 0.423 ns in sign-off |
| Tile tree / top tree to tile pins | 1.4 / 1.3 ns | 1.338 / 1.063 ns | 1.335 / 1.105 ns |
| Spare groups | every cell within 150 um of one | tile 24, top 66; worst 128.1 / 137.2 um in the final databases | none |
| Scan shift | every chain | tile 2 x 1,859; top 8 chains of 2,196 to 2,197 flops | tile 2 x 1,847; top 8 chains of 2,176 to 2,177 |
| Four-state check | pass | pass | pass |
| Window file share | at most 45% | 26.96% (spares left out) | 26.85% |
| Placed cells, with / without spares | reported | tile 29,671 / 29,287; top 28,099 / 27,043 | tile 29,284; top 26,982 |
| Cell area, with / without spares | reported | tile 490,864 / 485,334 um²; top 429,909 / 414,701 um² | tile 485,448 um²; top 413,660 um² |
| Power, typical corner, workload | reported | 155.64 mW (tile 30.81 mW); spares 1.61 mW | 153.02 mW (tile 30.48 mW) |
| Cells at synthesis | about 17,000 a tile planned | tile 22,514, top's own 17,887 | the same |
| Mutants, coverage | 85% / 70%, 90% | tile 100% / 85.0%, top 96.7% / 80.0%; 100% lines and branches | the same |
| Timing views against the netlists | check arcs never optimistic, clock-to-output within 10 ps | pass at slow, typical and fast | pass at slow, typical and fast |

Open, and not covered by the table:

- The top's worst hold path is at `s_axis_tready`, +0.055 ns at the fast corner. The ECO keeps that path out of repair and now pads the register's clock for it, but the register is a stream port register and the stream limit left room for one pad only. The ECO reads this hold about 0.09 ns lower than sign-off, most likely because it times both corners in one session, so its target of 0.10 ns is on the safe side.
- The tile's worst setup path has +0.149 ns, from `lane_advance` through its fanout buffers to the row store's shift gates, and its clock pin slew is 147.7 ps against 150 ps. Both are met.
- The port registers are balanced by the top's ECO on the flow's own extraction, and the flow's clock report and sign-off read the port window up to 0.024 ns apart, either way (0.428 against 0.407 ns in clean_15, 0.399 against 0.423 ns in clean_13). The ECO aims at 0.40 ns to leave room for that.
- The spare groups stand on a grid that follows the distance rule, not the logic, so the bays hold groups in rows with little logic around them (runs/spare_01_placement.rst). A metal fix is only outlined in the specification and has not been tried on these databases.
- The floorplan check reads placed databases only: on a routed one its wire-layer item stops on a method that OpenDB's Tcl interface lacks. Its spare items were run on clean_15's final databases with that item taken out of a copy of the script, and passed (worst distance 128.1 um in the tile, 137.2 um at the top).
- Detailed routing repeats at one thread count for one input: clean_14's and clean_15's tiles have the same DEF, and so do trial 15's and clean_15's tops.
- The timing views' check arcs are single values that do not follow the input transition, and the earliest clock-to-output arcs are written under `clk` and `!clk` conditions, which another timer may read as one arc.

## Releases

- **2.1**: run `clean_15` at commit f1e8187, both levels signed off, `--release` passed on both; release 2.0 with spare groups in both levels, and the top's ECO padding the `s_axis_tready` register's clock for the port's hold. Run `clean_14` (commit b464278) was its first release run: both levels signed off, the top's hold at `s_axis_tready` at +0.010 ns, and the flat timing check failed on the spare gates' open outputs (runs/clean_14_release21.rst).
- **2.0**: run `clean_13` at commit a6c0cbf, both levels signed off, `--release` passed on both; the 125 MHz grade of release 1.3, built from synthesis on with Liberty 0.1.4. The commits after a6c0cbf change the port balance's log message numbers (a19c2eb), move the pad insertion and removal of the tree stage and the port balance into shared procedures (bedc07f), and keep the port balance off late drivers that also drive a clock gate (ee42371); the tree stage and the ECO rerun on copies of clean_13's databases at ee42371 gave DEF files equal to clean_13's. The rest are documents and records. Run `clean_11` (commit 40e1d00) was its first release run, with the top not signed off (one clock pin's slew). What changed for the grade is in the specification, section "125 MHz grade (release 2.0)", and in the integration notes, section "Changes from release 1.3".
- **1.3**: run `clean_06` at commit 528756e. Release 1.2 with ECO 2, which signed both levels off with Liberty 0.1.4.
- **1.2**: run `clean_05` at commit 959d19a. Release 1.1 with ECO 1, the error record's cause code.
- **1.1**: run `clean_04` at commit 7c39858. Both levels signed off with the platform's Liberty 0.1.3.
- **1.0**: run `clean_01`, whose top was not signed off (its electrical check failed).

## Rebuilding release 2.1

In a fresh clone of this line (commit f1e8187 or later) with an empty build folder, on a machine with the locked files of releases 2.0 and 2.1 installed (they are the same), `make signoff SIGNOFF_FLAGS=--record` at the default 8 threads must exit with status 0, and `git diff --exit-code runs/signoff.csv` must then find the figures of run clean_15 unchanged. Its final netlists and DEF files were:

| File | sha256 in run clean_15 |
|---|---|
| `build/orfs/results/ihp-sg13g2/sss_tile/base/6_final.v` | `8191c21f3069ce9e6c5aeef1cae23c78b41bf305e9751423a56aa8a5d3a6bfe5` |
| `build/orfs/results/ihp-sg13g2/sss_tile/base/6_final.def` | `9c8ee703a1cdf39c694162c015fb3ac76d830158d768d1fba1d958e448e62bd8` |
| `build/flow_top/results/ihp-sg13g2/sss_top/base/6_final.v` | `bcc6d5942e996696979ae7299d2d593249d29bb143ec88663d1e38bceb40f961` |
| `build/flow_top/results/ihp-sg13g2/sss_top/base/6_final.def` | `6a2c82090e8fb74d50fd5cee5281c22600378d2ef82b8e0efa4760db444eefa7` |

The tile's two files were the same in run clean_14, built from the same tile inputs, and the top's DEF the same in trial 15, which routed clean_14's top at 8 threads with the same ECO. Then run `signoff run -j 4 signoff/LEVEL.toml --release --out build/signoff-release/LEVEL` for `sss_tile` and `sss_top`.

## Rebuilding release 2.0

Release 2.0 is built from its release commit, a6c0cbf, whose flow places no spare cells. Its locked files are those of release 2.1, so `lock` passes there too. In a fresh clone with an empty build folder:

    git clone <repository> sss-release-2.0
    cd sss-release-2.0
    git checkout a6c0cbf
    make signoff SIGNOFF_FLAGS=--record
    git diff --exit-code runs/signoff.csv

The run must exit with status 0 and find the figures of run clean_13 unchanged. Its final netlists and DEF files were:

| File | sha256 in run clean_13 |
|---|---|
| `build/orfs/results/ihp-sg13g2/sss_tile/base/6_final.v` | `8aa400f86fee59c0356fbc76f20fc55e11e997a02580ffa3ac28e2a9fe69c7e3` |
| `build/orfs/results/ihp-sg13g2/sss_tile/base/6_final.def` | `e293964c75d2df84738e49cb1b2dd4369bf1f8e59e49c1462f6846b5b5741bb8` |
| `build/flow_top/results/ihp-sg13g2/sss_top/base/6_final.v` | `b947736d794eacd53681d2d46575e8c83d094f2ad12e704ec3373f63e776733f` |
| `build/flow_top/results/ihp-sg13g2/sss_top/base/6_final.def` | `460ce7411892fbbd3f71bfe5bba78fcc1a512ab6f13545dc594a18f33d82be2f` |

Then run `signoff run -j 4 signoff/LEVEL.toml --release --out build/signoff-release/LEVEL` for `sss_tile` and `sss_top`, as in clean_13.

## Rebuilding releases 1.1 to 1.3

Releases 1.1, 1.2 and 1.3 are built from their release commit, e7cb853. That commit holds everything that this line no longer carries: release 1.1's frozen RTL, the ECO 1 patch and the ECO 2 stages in `eco/`, the sign-off configurations of both ECOs, and the `make` targets that chain them. It also holds its own copy of the locked limits, testbench and cases, with the clock at 8.695 ns. Sign-off's `lock` check compares a checkout with the locked files of the machine it runs on, which for this line are those of releases 2.0 and 2.1. The rebuild must therefore run where no locked files are installed, so that `lock` reads not applicable, as it did in run clean_01.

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

It runs `signoff run` on both levels (lock, design and bench, and coverage and mutants at the top) and on `sss_top_eco3`'s patched copy (bench, coverage and mutants), the tile through global placement with its placed check, `signoff run --early` on both levels, the top through detailed placement, and the floorplan check of both levels, spare groups included, with its failing cases (a misplaced pin, a missing spare group), all in `build/ci` and `build/signoff-ci`.

    make signoff SIGNOFF_FLAGS=--record

rebuilds both levels of release 2.1 from the checkout to GDS at 8 threads (`NUM_CORES` and `TOP_CORES`), writes the tile's timing views one corner a session, and then runs the top's flow, ECO 3 on the top's final database (`make eco3-synth eco3`), `signoff run` on `sss_tile`, `sss_top` and `sss_top_eco3`, the project's own checks (`make checks`: four-state simulation, window file share, scan shift, clock reports of both levels, flat timing; `make eco3-checks`: the same on the ECO top and its patched RTL, with the floorplan check of the used spares), `make handoff` (release 2.1) and `make handoff-2.2`. A failed check is noted in `build/failed` and stops no other stage, and the target fails at the end if any did. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, against which later runs' record checks compare.

    make handoff

writes, for each level, GDS, abstract LEF with antenna areas, Liberty at the slow, typical and fast corners, netlists with and without supply pins, SPEF at the three corners, SDC for each mode, the scan chain file and the spare-cell list into `build/handoff`, reads every view back once (`make handoff-check`), and times each level's Liberty views against its netlist and SPEF at every port (`make view-accuracy`). `make handoff-2.2` does the same for release 2.2 in `build/handoff-2.2`, with the top's views from the ECO database, the used spare cells marked in the top's spare list, and `sss_top_masks.txt`, the masks that differ from release 2.1's top GDS. `make help` lists the main targets, and `eco/eco3.mk` holds those of ECO 3.

## Documents

- `doc/spec.rst`: the specification (function, microarchitecture, size, changes to the plan, releases, the 125 MHz grade), with its chapters `doc/tile_mask.rst`, `doc/tile_distance.rst`, `doc/top.rst`, `doc/floorplan.rst` and `doc/flow.rst`.
- `doc/interface.rst`: everything seen at the ports. `doc/integration.rst`: the integration notes for the chip team.
- `doc/design_review.rst`: the review findings, their fixes and the tests or runs that cover them.
- `doc/verification.rst`, `doc/checks.rst`, `doc/scan.rst`: testbench, own checks, scan.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
