# CSARDAS-SSS

CSARDAS-SSS is the hazard-map safe-site selector of a lander hazard detection processor, built as one hard macro on IHP SG13G2. Releases 2.0 to 3.0 run at 125 MHz (8.000 ns). It takes a 128 x 128 lidar elevation map on a 128-bit AXI4-Stream port, flags hazards by Sobel slope and 3 x 3 roughness, dilates them by a 15-cell disk, runs a 3-4 chamfer distance in two passes, scores every cell by safety and fuel cost, and sends up to eight ranked landing sites as 64-bit records. Four copies of one logic-only tile (`sss_tile`, one 32-column strip each) sit in a top (`sss_top`) with the stream ingest, the halo feeder, four 512x64 SRAMs and the site selector.

![Routed top of release 3.0 (run clean_19): four tiles, four SRAMs, the ingest at the west edge, the selector in the east region, and the spare groups as small green squares](runs/clean_19_top.png)

**Release 3.0 is signed off.** It carries ECO 3 of release 2.2 in its RTL, model, testbench and cases, and both levels are built again from that RTL for at least 10% less power at the same clock, outline and pins (specification, section "Power recovery (release 3.0)"). Its release run `clean_19` (commit 4f8851f: one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder at the default 8 threads, exit status 0; runs/clean_19_release30.rst) gave SIGNOFF PASS at `sss_tile` (28 checks) and `sss_top` (30), and every one of the project's own checks passed. It measured the top at **123.10 mW** with every tile at its highest strip, 21.1% below release 2.2's 155.924 mW (run power_01) and under the locked 140.0 mW goal. `signoff run --release` then passed on both levels (29 and 31 checks). The levers: the tile's mask front end stops after its last output of a map, behind a clock gate of its own; row R-2 of the line buffer in slots written once a row; `sg13g2_buf_8` below the root of the tile's tree and of the top's clock regions. Releases 2.2 and 2.1 are rebuilt from their release commit, c8f57ab, on a machine whose locked files are theirs or absent, as releases 1.1 to 1.3 are from e7cb853 (section "Rebuilding releases 2.2 and 2.1").

**Release 2.2 is signed off.** It changes the top's function in the metal of release 2.1's routed top (ECO 3): a `site_count` of 0 gives eight picks, as 8 and above do, and `site_data` bit 35 (`adjusted`) marks every site and no-site record of a map whose `site_count` was 0 or above 8. The change is mapped by hand onto 17 cells of two spare groups, and only Metal1, Via1, Metal2, Via2 and Metal3 of the top change. No cell is added, removed, moved or resized, the tile is release 2.1's, and ports, pins, outline and cycle counts are unchanged. Its release run `clean_16` (commit c8f57ab: one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder at the default 8 threads, 147 minutes, exit status 0) rebuilt release 2.1 byte for byte, ran ECO 3 on its top, and gave SIGNOFF PASS at `sss_tile` (28 checks), `sss_top` (30) and `sss_top_eco3` (31, with `[frozen]` holding Via3 to TopMetal1, the pins, the outline and every base layer). `signoff run --release` then passed on all three (29, 31 and 32 checks). Every one of the project's own checks passed on both releases, and both hand-offs were read back and judged at the slow, typical and fast corners; release 2.2's lists the five changed masks from a layer-by-layer comparison of the two top GDS files. `signoff/pending` was empty. The mapping table and the ECO's scripts are at commit c8f57ab, and runs/clean_16_release22.rst is the release run.

Release 2.1 (run clean_15, commit f1e8187, and again in clean_16) remains signed off without the change, release 2.0 (run clean_13, commit a6c0cbf) without spare cells, and release 1.3 (run clean_06, commit 528756e) at 115 MHz.

## Targets and results

Release 3.0's figures are from its release run, `clean_19` (runs/clean_19_release30.rst). Release 2.2's figures are from run `clean_16` (runs/clean_16_release22.rst), release 2.1's from run `clean_15`, whose databases `clean_16` rebuilt with the same files and figures. All three are timed with the kit's standard-cell Liberty 0.1.4 at 8.000 ns. The tile of release 2.2 is release 2.1's.

| Target | Specification | Release 3.0 (clean_19) | Release 2.2 (clean_16) | Release 2.1 (clean_15) |
|---|---|---|---|---|
| Clock | 125 MHz (8.000 ns) | 8.000 ns | 8.000 ns | 8.000 ns |
| Ingest of one map | 2,048 cycles | 2,048 | 2,048 | 2,048 |
| Last site record after the map's last beat | at most 2,600 cycles | 2,437 | 2,437 | 2,437 |
| Tile sign-off | SIGNOFF PASS | PASS (28 checks; 29 with `--release`) | release 2.1's tile | PASS (28 checks; 29 with `--release`) |
| Tile setup / hold, clock pin slew, IR drop | met, 150 ps, 1.5% a level | +0.119 / +0.080 ns, 136.1 ps, 0.098% | release 2.1's tile | +0.149 / +0.080 ns, 147.7 ps, 0.099% |
| Top sign-off | SIGNOFF PASS | PASS (30 checks; 31 with `--release`) | `sss_top_eco3` PASS (31 checks; 32 with `--release`) | PASS (30 checks; 31 with `--release`) |
| Top setup / hold | met | +0.117 / +0.024 ns | +0.211 / +0.055 ns | +0.214 / +0.055 ns |
| `site_data[35]` output, setup / hold | met | driven from the RTL; not read apart | +3.249 / +0.142 ns | tied low |
| Top DRC, LVS, antennas, IR drop | clean, 1.5% a level | pass, IR drop 0.355% | pass, IR drop 0.227% | pass, IR drop 0.227% |
| Flat timing of both levels | met in both modes, tile inputs within budget | func +0.117 / +0.024 ns, shift met; every tile input within its budget | func +0.211 / +0.055 ns, shift met; every tile input within its budget | func +0.214 / +0.055 ns; every tile input within its budget |
| Stream port registers' insertion | at most 1.5 ns | 1.414 ns | 1.446 ns | 1.446 ns |
| clk pin to `s_axis_tready` | at most 2.5 ns | 2.009 ns | 2.049 ns | 2.049 ns |
| Port registers from the mean | within 0.5 ns | 0.427 ns in the clock report | 0.428 ns in the clock report, 0.407 ns in sign-off (192 port registers with `adjusted`) | 0.428 ns in the clock report, 0.407 ns in sign-off |
| Metal-only change | only Metal1 to Metal3 and their vias | not a metal-only release | 5 masks changed: Metal1, Via1, Metal2, Via2, Metal3 | none |
| Cells added, removed, moved, resized | 0 | not a metal-only release | 0, 0, 0, 0 | none |
| Nets rerouted | the touched nets, 27 | not a metal-only release | 27 | none |
| Spare cells | every cell within 150 um of a group | both spare lists read back in the hand-off; the distance check not run | 17 used in 2 groups, 1,039 left in 66 groups; worst distance 137.2 um | tile 24 groups, top 66; worst 128.1 / 137.2 um |
| Cells without a function | spares only, with the reason | not read apart | the spares and the limit-zero decode `u_selector/_1530_` | the spares |
| Scan shift | every chain | tile 2 x 1,867; top 8 x 2,205 to 2,206 | top 8 chains of 2,196 to 2,197 flops, the used spare flops included | tile 2 x 1,859; top 8 x 2,196 to 2,197 |
| Four-state check | pass | pass | pass (patched RTL) | pass |
| Window file share | at most 45% | 25.56% | release 2.1's tile | 26.96% |
| Placed cells | reported | tile 32,436; top 27,941 | top 28,099, of which 27,059 serve the function | top 28,099 / 27,043 without spares |
| Power, typical corner, workload | reported | **123.10 mW** (tile 23.24 mW at strip 3; goal 140.0 mW) | 155.62 mW | 155.64 mW (tile 30.81 mW); spares 1.61 mW |
| Mutants, coverage | 85% / 70%, 90% | top 96.7% / 80.0%; 100% lines and branches | top 96.7% / 80.0%; 100% lines and branches (patched copy) | top 96.7% / 80.0%; 100% lines and branches |
| Timing views against the netlists | never optimistic, clock-to-output within 10 ps | pass at slow, typical and fast | pass at slow, typical and fast | pass at slow, typical and fast |

Open, and not covered by the table:

- The bench misses two hand-made mutants, both a lost reset of a register that ECO 3 added (`pick_adjusted` is reloaded at every take before use, and `adjusted` is defined at the port only while `site_valid` is high). In release 2.2 sign-off's equivalence check covered them against the metal netlist, whose spare flops take the reset. Release 3.0's netlist is synthesized from the RTL itself, so that check no longer covers them.
- Release 2.2's worst hold path is at `s_axis_tready`, +0.055 ns at the fast corner, as in release 2.1. Release 3.0's is there too, +0.024 ns in clean_19: the ECO pads that register's clock for 0.10 ns of hold, but only 2 of the 4 pads wanted fit below the stream registers' limit.
- Release 2.2's tile has +0.149 ns of setup and 147.7 ps of clock pin slew against 150 ps; release 3.0's (clean_19) has +0.119 ns and 136.1 ps. All are met.
- Release 3.0's front end registers clock one gate later than the rest of the tile, so the tile's tree spreads from 1.091 to 1.757 ns (`make tile-clock`), and the tile's port budgets, which count from the mean of its registers, moved with it (design review row 30).
- Sign-off's mutant draw runs the locked bench, which cannot show where the front end stops; the unit mask bench pins that step (2,202) by counting the front end's clock edges.
- The spare groups stand on a grid that follows the distance rule, so the bays hold groups in rows with little logic around them.
- Detailed routing repeats at one thread count for one input: release 2.1's files in clean_16 are those of clean_15.
- The timing views' check arcs are single values that do not follow the input transition, and the earliest clock-to-output arcs are written under `clk` and `!clk` conditions, which another timer may read as one arc.

## Releases

- **3.0**: run `clean_19` at commit 4f8851f (runs/clean_19_release30.rst), both levels signed off, every project check passed, and `--release` passed on both levels. Release run `clean_17` at commit 5836767 (runs/clean_17_release30.rst) signed the tile off; its top failed sign-off on a stale allow entry, and three project checks failed (stream insertion, flat timing's `lane_data` budget, the top's pins). Runs T6, T7 and T7c (same record) tested the mends. Release run `clean_18` at commit 7adf6db (runs/clean_18_release30.rst) signed both levels off, `--release` passed on both, with every project check passed but the stream registers' insertion (1.520 ns); run T9 (commit 4f8851f) set the pads on the routed design and took it to 1.414 ns. ECO 3 in the RTL, and power recovery: the baseline and breakdown in runs/power_01_baseline.rst, the tile's levers in runs/power_02_tile_levers.rst, runs/power_04_front_steps.rst and runs/power_06_front_gate.rst, the top's route and levers in runs/power_03_top_route.rst and runs/power_05_top.rst. The top's ECO reads the `s_axis_tready` hold one corner a session, and the hand-off LEF of both levels is held to release 2.2's pins (`make lef-pins`).
- **2.2**: run `clean_16` at commit c8f57ab, `sss_tile`, `sss_top` and `sss_top_eco3` signed off, `--release` passed on all three; ECO 3 on release 2.1's routed top. Runs eco3_01 to eco3_03 made the mapping (runs/eco3_01_route.rst, runs/eco3_02_remap.rst). The commits after c8f57ab change documents, records and the text of `make help`, and move the mapping table's parsing in the floorplan check and the spare list into one shared procedure (4dea8a8), which gave the same results on clean_16's databases. Open at its release:
  - `site_data[35]` has a spare `sg13g2_buf_4` between its register and the pin. The plan had the register's Q on the pin, and sign-off's electrical check failed on that (every switching output needs a buffer at its port, as every other output has). The buffer is the port's buffer, not a timing fix.
  - The limit-zero net is held low by the tie cell that held `site_data[35]` low, not by a spare group's tie-low as planned, because sign-off counts a cell left with no connection as removed (run eco3_02).
  - `pick_adjusted` crosses from the bay beside the selector's fields register to the east region on one 2.7 mm net on Metal2 and Metal3, driven by a spare `sg13g2_buf_4`. It has 5.3 ns of setup slack.
  - The ECO holds every other net as special wiring during its route, drawn from each wire's segments, vias and patches. A shape that this drawing misses could let a new wire come too close to an old one. Sign-off's DRC and routing checks found nothing.
  - ECO 3 timed its edited pins one corner a session, as sign-off does, and made no timing repair.
  - Detailed routing repeated for the ECO too: clean_16's ECO top is that of run eco3_03, which ran the final mapping on clean_15's top.
- **2.1**: run `clean_15` at commit f1e8187, both levels signed off, `--release` passed on both; release 2.0 with spare groups in both levels, and the top's ECO padding the `s_axis_tready` register's clock for the port's hold. Run `clean_14` (commit b464278) was its first release run (runs/clean_14_release21.rst).
- **2.0**: run `clean_13` at commit a6c0cbf, both levels signed off, `--release` passed on both; the 125 MHz grade of release 1.3, built from synthesis on with Liberty 0.1.4. Run `clean_11` (commit 40e1d00) was its first release run, with the top not signed off (one clock pin's slew). What changed for the grade is in the specification, section "125 MHz grade (release 2.0)", and in the integration notes, section "Changes from release 1.3".
- **1.3**: run `clean_06` at commit 528756e. Release 1.2 with ECO 2, which signed both levels off with Liberty 0.1.4.
- **1.2**: run `clean_05` at commit 959d19a. Release 1.1 with ECO 1, the error record's cause code.
- **1.1**: run `clean_04` at commit 7c39858. Both levels signed off with the platform's Liberty 0.1.3.
- **1.0**: run `clean_01`, whose top was not signed off (its electrical check failed).

## Rebuilding releases 2.2 and 2.1

Releases 2.1 and 2.2 are built from their release commit, c8f57ab. That commit holds everything that this line no longer carries: release 2.1's RTL, model, testbench and cases, the ECO 3 patches and stages in `eco/`, the sign-off configuration of `sss_top_eco3`, the mask comparison, and the `make` targets that chain them. Sign-off's `lock` check compares a checkout with the locked files of the machine it runs on, which for this line are those of release 3.0. The rebuild must therefore run on a machine whose locked files are those of releases 2.0 to 2.2 (they are the same) or where none are installed, so that `lock` passes or reads not applicable.

In a fresh clone with an empty build folder:

    git clone <repository> sss-release-2.2
    cd sss-release-2.2
    git checkout c8f57ab
    make signoff SIGNOFF_FLAGS=--record
    git diff --exit-code 7b0b396 -- runs/signoff.csv

Leave `NUM_CORES` and `TOP_CORES` at their default of 8. At that commit `make signoff` builds release 2.1 at both levels and then ECO 3, and must exit with status 0. The rows of `sss_top_eco3` were committed after c8f57ab, so the `git diff` compares with 7b0b396, the commit that holds run clean_16's figures, and must find no change. In that checkout release 2.1's hand-off is `build/handoff` and release 2.2's `build/handoff-2.2`. The final netlists and DEF files were:

| File | sha256 in runs clean_15 and clean_16 |
|---|---|
| `build/orfs/results/ihp-sg13g2/sss_tile/base/6_final.v` | `8191c21f3069ce9e6c5aeef1cae23c78b41bf305e9751423a56aa8a5d3a6bfe5` |
| `build/orfs/results/ihp-sg13g2/sss_tile/base/6_final.def` | `9c8ee703a1cdf39c694162c015fb3ac76d830158d768d1fba1d958e448e62bd8` |
| `build/flow_top/results/ihp-sg13g2/sss_top/base/6_final.v` | `bcc6d5942e996696979ae7299d2d593249d29bb143ec88663d1e38bceb40f961` |
| `build/flow_top/results/ihp-sg13g2/sss_top/base/6_final.def` | `6a2c82090e8fb74d50fd5cee5281c22600378d2ef82b8e0efa4760db444eefa7` |
| `build/eco3/flow/results/ihp-sg13g2/sss_top/eco3/6_final.v` (2.2, clean_16 only) | `c96f0107aed646328399f3b6ef52ea2c4b91f8d082fb332e0413036978080f68` |
| `build/eco3/flow/results/ihp-sg13g2/sss_top/eco3/6_final.def` (2.2, clean_16 only) | `3ea2f0751a1b355be17b9dd7157f5e0d491f4c5becd05430802a46b601af9a65` |

Release 2.1's four files were the same in clean_15 (commit f1e8187), and the ECO's two the same in run eco3_03, which ran the final mapping on clean_15's top. Then run `signoff run -j 4 signoff/LEVEL.toml --release --out build/signoff-release/LEVEL` for `sss_tile`, `sss_top` and `sss_top_eco3`.

## Rebuilding release 2.0

Release 2.0 is built from its release commit, a6c0cbf, whose flow places no spare cells. Its locked files are those of releases 2.1 and 2.2, so it runs on the same kind of machine as their rebuild, where `lock` passes or reads not applicable. In a fresh clone with an empty build folder:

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

Releases 1.1, 1.2 and 1.3 are built from their release commit, e7cb853. That commit holds everything that this line no longer carries: release 1.1's frozen RTL, the ECO 1 patch and the ECO 2 stages in `eco/`, the sign-off configurations of both ECOs, and the `make` targets that chain them. It also holds its own copy of the locked limits, testbench and cases, with the clock at 8.695 ns. Sign-off's `lock` check compares a checkout with the locked files of the machine it runs on, which for this line are those of release 3.0. The rebuild must therefore run where no locked files are installed, so that `lock` reads not applicable, as it did in run clean_01.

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

It runs `signoff run` on both levels (lock, design and bench, and coverage and mutants at the top), the tile through global placement with its placed check, `signoff run --early` on both levels, the top through detailed placement, and the floorplan check of both levels, spare groups included, with its failing cases (a misplaced pin, a missing spare group), all in `build/ci` and `build/signoff-ci`.

    make signoff SIGNOFF_FLAGS=--record

rebuilds both levels from the checkout to GDS at 8 threads (`NUM_CORES` and `TOP_CORES`), writes the tile's timing views one corner a session, and then runs the top's flow, `signoff run` on `sss_tile` and `sss_top`, the project's own checks (`make checks`: four-state simulation, window file share, scan shift, clock reports of both levels, flat timing) and `make handoff`. A failed check is noted in `build/failed` and stops no other stage, and the target fails at the end if any did. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, against which later runs' record checks compare.

    make handoff

writes, for each level, GDS, abstract LEF with antenna areas, Liberty at the slow, typical and fast corners, netlists with and without supply pins, SPEF at the three corners, SDC for each mode, the scan chain file and the spare-cell list into `build/handoff`, reads every view back once (`make handoff-check`), and times each level's Liberty views against its netlist and SPEF at every port (`make view-accuracy`). `make help` lists the main targets.

## Documents

- `doc/spec.rst`: the specification (function, microarchitecture, size, changes to the plan, releases, the 125 MHz grade, spare cells, power recovery), with its chapters `doc/tile_mask.rst`, `doc/tile_distance.rst`, `doc/top.rst`, `doc/floorplan.rst` and `doc/flow.rst`.
- `doc/interface.rst`: everything seen at the ports. `doc/integration.rst`: the integration notes for the chip team.
- `doc/design_review.rst`: the review findings, their fixes and the tests or runs that cover them.
- `doc/verification.rst`, `doc/checks.rst`, `doc/scan.rst`: testbench, own checks, scan.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
