# CSARDAS-SSS

CSARDAS-SSS is the hazard-map safe-site selector of a lander hazard detection processor, built as one hard macro on IHP SG13G2 at 115 MHz. It takes a 128 x 128 lidar elevation map on a 128-bit AXI4-Stream port, flags hazards by Sobel slope and 3 x 3 roughness, dilates them by a 15-cell disk, runs a 3-4 chamfer distance in two passes, scores every cell by safety and fuel cost, and sends up to eight ranked landing sites as 64-bit records. Four copies of one logic-only tile (`sss_tile`, one 32-column strip each) sit in a top (`sss_top`) with the stream ingest, the halo feeder, four 512x64 SRAMs and the site selector.

![Top level after placement, run top_02: four tiles, four SRAMs, top cells coloured by module](runs/top_02_placed.png)

**The design is not signed off.** No `signoff run` of either level has passed. What stands is listed in `signoff/pending` and in the table below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingest of one map | 2,048 cycles | 2,048 | bench `test=workload` |
| Last site record after the map's last beat | at most 2,600 cycles | 2,436 | bench `test=workload` |
| Map period | | 4,367 cycles | bench `test=workload` |
| Tile setup slack, slow corner, 8.695 ns | met at sign-off | +0.139 ns extracted after routing; -0.008 ns placed | tile_03_route, tile_01_scan_place |
| Tile hold slack, fast corner | met | -0.564 ns (53 endpoints) | tile_03_route, sign-off slack |
| Tile routing | no violations | 0 router violations, 0 antenna faults, 0 overflow | tile_03_route |
| Tile clock insertion | at most 1.2 ns (plan budget) | 1.69 ns mean, 1.85 ns max | tile_03_route |
| Top setup slack after placement, slow corner | at least -0.43 ns at this stage | -0.215 ns (func, placed tile view, estimate) | top_02 |
| Top global-route overflow | 0 | 60,403 at placement | top_02 |
| Top clock budgets (stream registers 1.5 ns, any register 4.6 ns, TREADY 2.8 ns) | see the specification | missed (4.5, 6.4, 5.0 ns) | top_02 |
| Window file share of the tile's cell area | at most 45% | 29.7% on the placed tile | `make window-share`, tile placement |
| Scan | 2 chains a tile, 8 at the top | tile 1,839 + 1,839 flops, shift simulation passes on the routed netlist; top 8 chains after placement | tile_03_route, doc/scan.rst |
| Tile cells at synthesis | about 17,000 planned | 21,176 logic, 22,523 all | tile synthesis |
| Top's own cells at synthesis | about 14,000 planned | 13,306 | top synthesis (tiles as black boxes) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 100% lines, 98.9% branches | `signoff --only coverage` |
| Static IR drop, DRC, LVS, power | 1.5% a level, clean | not yet measured at either level | |

Figures of the top rest on a tile view written from the tile's placed database and are estimates. Run records are in `runs/`, each naming the commit it ran on.

## Using it

Tools: the `signoff` sign-off command (the project's sign-off, needed for every check it names), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` on both levels (lock, design, bench, and coverage and mutants at the top), the tile through global placement with its placed check, `signoff --early` on both levels, and the floorplan check with its failing case. `make help` lists the flow targets by level and stage. Build output goes to `build/`.

## Documents

- `doc/spec.rst`: the specification (function, microarchitecture, changes to the plan), with its chapters `doc/tile_mask.rst`, `doc/tile_distance.rst`, `doc/top.rst`, `doc/floorplan.rst` and `doc/flow.rst`.
- `doc/interface.rst`: everything seen at the ports.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/verification.rst`, `doc/checks.rst`, `doc/scan.rst`: testbench, own checks, scan.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
