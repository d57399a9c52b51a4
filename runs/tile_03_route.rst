Tile 03: routing
================

The database of ``tile_02c_cts_budget`` was routed on Metal2 to Metal4. Global routing reduces
Metal2 by 0.65 and Metal3 and Metal4 by 0.15 (``flow/common/fastroute.tcl``). With Metal4 as the
top layer, Metal3 keeps the light reduction, since no layer above it takes the upright load.
Antennas are repaired once after global routing (``flow/common/antenna_repair.tcl``,
``repair_antennas -iterations 5 -ratio_margin 30``) in place of the stock repair, and fill uses
``sg13g2_fill_1`` and ``sg13g2_fill_2`` only.

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           73838         54615           73.97%             0 /  0 /  0
    Metal3          217863         64362           29.54%             0 /  0 /  0
    Metal4          182003         51165           28.11%             0 /  0 /  0
    Total           473704        170142           35.92%             0 /  0 /  0
    [INFO GRT-0015] Inserted 33 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

Repair at global route took setup from -0.351 to -0.079 ns within the step. With the step's own
parasitics the tile reads -0.021 ns of setup at the slow corner and -0.493 ns of hold at the
fast corner. The hold misses are the clock gate enables from ``lane_advance`` that the tree left
(``u_score/u_step_gate`` -0.493 ns, ten row gates of the window file -0.12 to -0.01 ns) and one
path from ``tile_index[1]`` (-0.114 ns). Insertion delay at the slow corner reads 1.74 to 2.06 ns
(mean 1.90 ns) with global-route parasitics.

The scan shift simulation passed on this database (``SCAN SHIFT PASS: 2 chains, 3678 flops,
lengths 1839 to 1839``), and ``scripts/window_share.tcl`` gave a window file share of 15.46% of
485,898 um2.

Detailed route and finish
-------------------------

Detailed routing took 29 minutes on 4 threads and ended clean after the stock post-route antenna
round, which added one diode and routed again::

    [INFO DRT-0199]   Number of violations = 6807.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.       (after the antenna round)
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    [INFO DPL-0001] Placed 91720 filler instances.

The final stage extracted parasitics and wrote ``6_final.odb``, ``6_final.v``, ``6_final.spef``
and ``6_final.gds``. ``flow/common/timing_report.tcl`` on that database, with the SPEF and
propagated clocks, gives the figures below.

========================================  ================  ================
Figure                                    global route      final, extracted
========================================  ================  ================
setup WNS / TNS, slow                     -0.021 / -0.032   +0.139 / 0.000
hold WNS, fast                            -0.493            -0.549
clock arrival, slow (min/mean/max, ns)    1.74/1.90/2.06    1.55/1.69/1.85
clock arrival, fast (min/mean/max, ns)    0.82/0.91/1.00    0.69/0.75/0.82
router violations                         n/a               0
cell area (utilization)                   485,898 um2 61%   486,083 um2 61%
========================================  ================  ================

``tile_03_final.png`` shows the routed tile with the cells coloured by module.

Checks on the final netlist
---------------------------

``scripts/scan_shift/run.sh tile`` on ``6_final.v`` passed (``SCAN SHIFT PASS: 2 chains, 3678
flops, lengths 1839 to 1839``). ``scripts/window_share.tcl`` on ``6_final.odb`` passed with a
window file share of 15.46% of 485,898 um2 (limit 45%). Sign-off (``signoff run signoff/sss_tile.toml --out build/so/tile_full``)
was still running when this record was written. Its first checks passed: lock, design, size,
structure, equiv, crossings, antenna, grid, rtl and placement. Timing, routing, drc, lvs and the
rest were not yet reported.

Failed or open
--------------

- Hold at the fast corner misses by up to 0.549 ns on the enable of ``u_score/u_step_gate``
  (one cell from ``lane_advance``), by 0.16 to 0.20 ns on row gates of the window file and by
  0.202 ns from ``tile_index[1]`` into ``u_control/forward_start``. The resizer did not buffer the
  clock gate enables in any round. These need an ECO with ``insert_buffer`` on the enable pins, or
  clock gates placed later in the tree.
- The insertion delay is 1.69 ns mean at the slow corner, over the tile's 1.2 ns.

Views
-----

``make tile-abstract`` wrote the views from ``6_final`` in one session a corner (fast, typ, slow)
into ``build/orfs/results/ihp-sg13g2/sss_tile/base``, where ``signoff/sss_top.toml`` and the top's
flow read them: ``sss_tile.lef`` and ``sss_tile_fast.lib``, ``sss_tile_typ.lib`` and
``sss_tile_slow.lib``. Each view keeps its own corner (clock to ``score_valid`` from 0.98 to
1.52 ns at fast, 1.43 to 2.27 ns at typical, 2.27 to 3.57 ns at slow, tree included). The views
were written from the flow's SDC, which sets a driving cell on ``clk``, so every arc carries that
cell's delay.
