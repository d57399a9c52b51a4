# CSARDAS-SSS

CSARDAS-SSS is the hazard-map safe-site selector of a lander hazard detection processor, built as one hard macro on IHP SG13G2. Release 2.0 runs at 125 MHz (8.000 ns). It takes a 128 x 128 lidar elevation map on a 128-bit AXI4-Stream port, flags hazards by Sobel slope and 3 x 3 roughness, dilates them by a 15-cell disk, runs a 3-4 chamfer distance in two passes, scores every cell by safety and fuel cost, and sends up to eight ranked landing sites as 64-bit records. Four copies of one logic-only tile (`sss_tile`, one 32-column strip each) sit in a top (`sss_top`) with the stream ingest, the halo feeder, four 512x64 SRAMs and the site selector.

![Placed top of release 2.0 (run clean_11): four tiles, four SRAMs, the ingest at the west edge and the selector in the east region](runs/clean_11_top.png)

**Release 2.0 is not yet signed off at the top.** It is the 125 MHz grade (8.000 ns) of release 1.3, with the same function (the error record's cause code included), ports, pins, outline, SRAMs, layers, grid, scan and cycle counts, built from synthesis on with the kit's standard-cell Liberty 0.1.4. Its release run `clean_11` (commit 40e1d00: one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder at the default 8 threads) gave SIGNOFF PASS at `sss_tile`, and `signoff run --release` passed on that tile (29 checks). At `sss_top` 29 checks passed, setup and hold among them, and one failed: sign-off's clock pin slew at the `s_axis_tready` register, 229 ps at the typical corner against 150 ps. The register shared a clock net with `beat_valid`, 1.2 mm away. Commit 1b67e5a groups the two apart, and the tree stage on clean_11's placement gives the ready register a net of its own, but no run has yet rebuilt the top with it. The miss stands in `signoff/pending`. Two of the project's own checks also missed, by a few picoseconds: the top's port registers reach 0.502 ns from the mean of its registers against 0.5 ns (sign-off's own port window reads 0.480 ns), and flat timing finds one tile input 7 ps earlier than the tile's hold budget while flat hold is met. Both stand in `signoff/pending` too, and `make signoff` exited with status 2.

No RTL change was needed for the grade. The tile's port budgets were derived again from the flat arrivals at its pins, which took 2.24 ns of input hold padding off its worst path, and the top's `s_axis_tready` register, stream clock branch and stream gate enables were reworked. The specification's section "125 MHz grade (release 2.0)" lists every change with its run, and runs/clean_11_release20.rst gives the release run.

Release 1.3 (run clean_06, commit 528756e) remains the signed-off build at 115 MHz.

## Targets and results

Release 2.0's figures are from run `clean_11` (runs/clean_11_release20.rst), release 1.3's from run `clean_06`. Both are timed with the kit's standard-cell Liberty 0.1.4, release 1.3 at its own 8.695 ns. Misses are in bold.

| Target | Specification (release 2.0) | Release 2.0 (clean_11) | Release 1.3 (clean_06) |
|---|---|---|---|
| Clock | 125 MHz (8.000 ns); 115 MHz for 1.x | 8.000 ns | 8.695 ns |
| Ingest of one map | 2,048 cycles | 2,048 | 2,048 |
| Last site record after the map's last beat | at most 2,600 cycles | 2,437 | 2,437 |
| Tile sign-off | SIGNOFF PASS | PASS (28 checks; 29 with `--release`) | PASS (29; 30 with `--release`) |
| Tile setup / hold | met | +0.110 / +0.018 ns | +0.017 / +0.036 ns |
| Tile clock pin slew | at most 150 ps | 146.6 ps | 144.1 ps |
| Tile DRC, LVS, antennas, IR drop | clean, 1.5% a level | pass, IR drop 0.100% | pass, IR drop 0.096% |
| Top sign-off | SIGNOFF PASS | **FAIL**: 29 checks pass, `clocks` fails on one pin's slew (229.4 ps) | PASS (31; 32 with `--release`) |
| Top setup / hold | met | +0.040 / +0.111 ns | +0.049 / +0.076 ns |
| Top DRC, LVS, antennas, IR drop, levels | clean, 1.5% a level | pass, IR drop 0.245% | pass, IR drop 0.211% |
| Flat timing of both levels | met in both modes | func +0.040 / +0.082 ns, shift met; one tile input 7 ps under its hold budget (**miss**) | func +0.049 / +0.074 ns |
| Stream port registers' insertion | at most 1.5 ns | 1.366 ns | 1.500 ns |
| clk pin to `s_axis_tready` | at most 2.5 ns (2.8 ns for 1.x) | 2.042 ns | 2.551 ns |
| Every register's insertion | at most 4.6 ns | 1.123 to 1.893 ns (top), up to 2.549 ns (tile registers) | 1.201 to 1.880 ns, up to 2.510 ns |
| Port registers from the mean | within 0.5 ns | 0.502 ns in the clock report (**miss**), 0.480 ns in sign-off | 0.450 ns |
| Tile tree / top tree to tile pins | 1.4 / 1.3 ns | 1.335 / 1.214 ns | 1.339 / 1.171 ns |
| Scan shift | every chain | tile 2 x 1,847; top 8 chains of 2,176 to 2,177 flops | tile 2 x 1,847; top 2,176 to 2,178 |
| Four-state check | pass | pass | pass |
| Window file share | at most 45% | 26.87% | 26.81% |
| Power, typical corner, workload | reported | 153.50 mW (tile 30.47 mW) | 141.51 mW (tile 28.29 mW) |
| Cells at synthesis | about 17,000 a tile planned | tile 22,514, top's own 17,887 | as 1.2 |
| Mutants, coverage | 85% / 70%, 90% | tile 100% / 85.0%, top 96.7% / 80.0%; 100% lines and branches | the same |
| Timing views against the netlists | check arcs never optimistic, clock-to-output within 10 ps | pass at slow, typical and fast: no check arc optimistic, clock-to-output within 2 ps | slow and fast judged, pass |

Open, and not covered by the table:

- Release 2.0 is not signed off at the top, and `signoff run --release` was not run on the top of clean_11. The fix of the clock pin slew (commit 1b67e5a) was judged at the tree stage only, and the next clean run must show it together with the two own-check misses above, whose margins are a few picoseconds.
- The tile's netlist and DEF differ between runs at one thread count: clean_08's tile netlist equalled grade_02's, with a few routed segments apart, and clean_11's tile, whose SDC text had changed in the flow's mode by order only, differs in 242 netlist lines. Sign-off figures stayed within 0.04 ns.
- The timing views' clock-to-output arcs read up to 2 ps earlier than the netlists in run clean_11 (within the 10 ps rule), the check arcs are single values that do not follow the input transition, and the earliest clock-to-output arcs are written under `clk` and `!clk` conditions, which another timer may read as one arc.

## Releases

- **2.0**: run `clean_11` at commit 40e1d00, not signed off at the top (one clock pin's slew), the 125 MHz grade of release 1.3, built from synthesis on with Liberty 0.1.4. What changed for the grade is in the specification, section "125 MHz grade (release 2.0)", and in the integration notes, section "Changes from release 1.3".
- **1.3**: run `clean_06` at commit 528756e. Release 1.2 with ECO 2, which signed both levels off with Liberty 0.1.4.
- **1.2**: run `clean_05` at commit 959d19a. Release 1.1 with ECO 1, the error record's cause code.
- **1.1**: run `clean_04` at commit 7c39858. Both levels signed off with the platform's Liberty 0.1.3.
- **1.0**: run `clean_01`, whose top was not signed off (its electrical check failed).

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
