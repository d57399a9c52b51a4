# CSARDAS-SSS

CSARDAS-SSS is the hazard-map safe-site selector of a lander hazard detection processor, built as one hard macro on IHP SG13G2 at 115 MHz. It takes a 128 x 128 lidar elevation map on a 128-bit AXI4-Stream port, flags hazards by Sobel slope and 3 x 3 roughness, dilates them by a 15-cell disk, runs a 3-4 chamfer distance in two passes, scores every cell by safety and fuel cost, and sends up to eight ranked landing sites as 64-bit records. Four copies of one logic-only tile (`sss_tile`, one 32-column strip each) sit in a top (`sss_top`) with the stream ingest, the halo feeder, four 512x64 SRAMs and the site selector.

![Top level after placement, run top_03d: four tiles, four SRAMs, the selector in the east region](runs/top_03_placed.png)

**The design is not signed off.** Both levels have been routed, streamed to GDS and run through `signoff run` in full, and neither run says SIGNOFF PASS. What stands is listed in `signoff/pending` and in the table below. The RTL is frozen (see the specification, section "RTL freeze").

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingest of one map | 2,048 cycles | 2,048 | bench `test=workload` |
| Last site record after the map's last beat | at most 2,600 cycles | 2,436 | bench `test=workload` |
| Map period | | 4,367 cycles | bench `test=workload` |
| Tile setup, slow corner, 8.695 ns | met at sign-off | +0.022 ns, extracted | tile_06 run 3 (sign-off) |
| Tile hold, fast corner | met at sign-off | -0.093 ns at 87 gate enables | tile_06 run 3 (sign-off) |
| Tile DRC, LVS, antennas, IR drop, gate-level runs | clean, 1.5% a level | all pass, IR drop 0.094% | tile_06 run 3 (sign-off) |
| Tile clock insertion | at most 1.2 ns (plan budget) | 1.01 to 1.33 ns | tile_06 run 3, `make tile-clock` |
| Window file share of the tile's cell area | at most 45% | 26.50% | `make window-share`, tile_06 run 3 |
| Top setup, slow corner | met at sign-off | -0.562 ns at 66 selector endpoints | top_04 (sign-off) |
| Top hold, fast corner | met at sign-off | met in func, -0.230 ns in shift (tile outputs into the selector) | top_04 (sign-off) |
| Top global-route overflow, router DRC | 0 | 0 and 0 | top_03d, top_04 |
| Top DRC, LVS, IR drop, gate-level runs | clean, 1.5% a level | all pass, IR drop 0.085%; one antenna net (ratio 349.8 against 200) | top_04 (sign-off) |
| Flat timing of both levels | met | func setup -0.702 ns, hold -0.016 ns; shift met | `make flat-timing`, tile_06 run 3 and top_04 |
| Top registers' insertion | at most 4.6 ns | 1.29 to 2.00 ns | top_04, `make top-clock` |
| Stream port registers' insertion | at most 1.5 ns | 1.74 ns | top_04 |
| Port registers against the mean | within 0.5 ns | 0.43 ns | top_04 |
| Top tree to each tile's clk pin | at most 1.2 ns (plan budget) | 0.62 to 1.25 ns | top_04 |
| clk pin to `s_axis_tready` | at most 2.8 ns | 3.07 ns (2.42 ns before the ECO's hold buffer) | top_04, top_03g |
| Scan | 2 chains a tile, 8 at the top | tile 2 x 1,847 flops, top 8 x 2,173; the shift simulation passes on both routed netlists | `make scan-shift`, tile_06 run 3 and top_04 |
| Tile cells at synthesis | about 17,000 planned | 21,162 logic, 22,513 all | tile synthesis |
| Top's own cells at synthesis | about 14,000 planned | 13,306 | top synthesis (tiles as black boxes) |
| Mutants caught | 26 of 30 over all, 14 of 20 in control | tile 30 of 30 and 17 of 20; top 29 of 30 and 16 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 100% of 576 lines, 98.95% of 287 branches | `signoff --only coverage` |

Top figures rest on the tile's abstract (its LEF and Liberty views), as a hierarchical sign-off does. The flat timing across both levels (`make flat-timing`) is the project's own check of that. Run records are in `runs/`, and `runs/runs.rst` holds the table of runs with the commit of each (tile_06 run 3 on a9f28ff, run 4 and top_04 on ffc8bfb); the bench figures are from the sign-off runs of both levels on those commits.

## Using it

Tools: the `signoff` sign-off command (the project's sign-off, needed for every check it names), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` on both levels (lock, design and bench, and coverage and mutants at the top), the tile through global placement with its placed check, `signoff --early` on both levels, and the floorplan check with its failing case.

`make signoff` rebuilds both levels from the checkout to GDS (the tile, its views one corner a session, then the top), runs `signoff run` on the tile and then the top, the project's own checks (four-state simulation, window file share, scan shift, clock reports at both levels, flat timing) and writes the hand-off views to `build/handoff`: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlists, SPEF at both corners and SDC for each mode. It takes about three hours; this session ran its stages one by one rather than the whole target, and `make handoff` on the databases of tile_06 run 3 and top_04. `make help` lists the flow targets by level and stage. Build output goes to `build/`.

## Documents

- `doc/spec.rst`: the specification (function, microarchitecture, changes to the plan, RTL freeze), with its chapters `doc/tile_mask.rst`, `doc/tile_distance.rst`, `doc/top.rst`, `doc/floorplan.rst` and `doc/flow.rst`.
- `doc/interface.rst`: everything seen at the ports.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/verification.rst`, `doc/checks.rst`, `doc/scan.rst`: testbench, own checks, scan.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
