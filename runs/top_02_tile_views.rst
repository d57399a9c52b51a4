Top 02: the placed tile's views, placement and clock tree
=========================================================

The tile flow's new abstract had not appeared when this run started, so its views were written
from the tile's placed database (``3_6_place_repair_timing``, with scan and without
``lane_first``) by ``do-generate_abstract`` into ``build/flow_top/tile_views``, one corner a
session. The tile is 720.00 x 1144.08 um, against 610.08 x 971.46 um for the stand-in. Every
figure below rests on that placed abstract and is an estimate.

The floorplan scripts took the new size unchanged::

    [INFO FLW-0012] tile 720.00 x 1144.08 um, die 3364.80 x 1682.10 um, core 3349.44 x 1666.98 um, side regions 174.96 um

The placed check passed. The lane_first and scan_out findings of ``top_01a`` were the old view's.

Placement
---------

Slow corner, placement parasitics, ideal clock, after ``place_repair_timing``. The flow's own
report reads the SDC with no mode, which times ``rst_n`` through the reset register's test-mode
bypass into each tile's ``rst_n`` at the func budget. That path exists only in test mode, so the
table gives the sign-off modes as well (``SIGNOFF_MODE`` set, same database).

============================  ===========  ===========
Mode                          WNS (ns)     TNS (ns)
============================  ===========  ===========
flow (no case analysis)       -1.95        -24.91
func                          -0.215       -3.105
shift                         +13.745      0
============================  ===========  ===========

The func figure meets the -0.43 ns allowed at placement. The worst func paths all end in the
selector::

    u_selector/u_list/g_entry[3].held[19]$_DFF_P_/D        8.096    8.310   -0.215 (VIOLATED)
    u_selector/u_list/g_entry[5].held[11]$_DFFE_PP_/D      8.033    8.220   -0.187 (VIOLATED)
    u_selector/g_lane[0].u_charge/row_distance[3]$_DFF_P_/D 8.093   8.244   -0.151 (VIOLATED)

The worst starts at ``u_selector/g_block[1].u_block/g_block[0].block_pending`` (strip 1's block
running best, in the south half) and crosses to the candidate list in the north-east through
33 cells, with two long wires of 0.65 and 0.63 ns.

Standard cells take 366,732 um2 after placement (4,262,090 um2 with the macros, 76% of the core).

Global route at placement
-------------------------

Global routing of the placed database (30 congestion iterations, the flow's layer adjustments)
overflowed far more than with the stand-in, because the real tile is 18% taller and the bands and
bays are not::

    Metal2          134372         98882           73.59%             1 /  8 / 17511
    Metal3          271860        191887           70.58%             7 /  1 / 30760
    Metal4          331957        135962           40.96%             1 /  7 / 5180
    Metal5          455885        137810           30.23%             7 /  1 / 6952
    Total          1194074        564541           47.28%            16 / 17 / 60403
    [INFO GRT-0018] Total wirelength: 5199199 um

The congested gcells name the selector's nets 25,560 times, lane nets 694 times, SRAM wrapper
nets 813 times and halo nets 525 times. Most of the overflow lies over the tiles, where the
router had to go once the channels were full. The picture (``top_02_placed.png``, cells coloured
by module) shows the selector in the east region, in the north bays 2 and 0 and in the south bay 1.

.. image:: top_02_placed.png

Two variants were placed from the same floorplan and judged at global route:

============================  ===========  ===========  ==========  ===========
Run                           WNS (ns)     TNS (ns)     Overflow    Wirelength
============================  ===========  ===========  ==========  ===========
top_02, as configured         -0.215       -3.105       60,403      5.20 m
top_02c, no routability mode  -0.617       -27.964      59,804      5.15 m
top_02d, no tile registers    -0.180       -0.956       55,444      5.21 m
============================  ===========  ===========  ==========  ===========

Turning off the routability mode of global placement changed the overflow by 1% and cost 0.4 ns.
Leaving out the tile register placement lowered the overflow by 8% and gained 0.04 ns of WNS and
2.1 ns of TNS. The registers at the pins took the SRAM wrapper and halo nets out of most
congested gcells (813 and 525 against 1,666 and 1,299), but the lane nets rose (694 against 399)
and the total rose with them. The flow now runs without ``tile_registers.tcl``
(``top_02d`` matches the configuration); the script stays for the next attempt, which must
move each register's input cone with it.

Clock tree
----------

The tree was built on the ``top_02`` placement (tile registers at their pins) with the flow's settings (clusters of 8, buffers every 200 um) and
``flow/common/cts_repair.tcl`` after it. The first attempt reached 15 to 19 ns of insertion,
because the placed tile's Liberty view gives its ``clk`` pin a ``max_clock_tree_path`` of 13.4 ns
(no tree yet, so one net drives 3,677 flops). The tree builder then strung 1,200 delay buffers
ahead of the registers to match it. The view's value was set to 1.0 ns in the work copy, which is
inside the tile's 1.2 ns budget, and the tree was built again.

``scripts/clock_report.tcl`` on ``4_cts.odb``, slow corner, placement parasitics, with a tile
insertion of 1.0 ns given:

====================================  ======================  ========  ======
Figure                                Measured                Limit     Result
====================================  ======================  ========  ======
top registers, min / mean / max (ns)  2.94 / 3.95 / 6.38
top_insertion_max_ns                  6.384                   4.6       miss
stream_insertion_max_ns               4.541                   1.5       miss
port_register_offset_max_ns           0.999                   0.5       miss
tile_clk_pin_ns, tiles 0 to 3         2.98, 2.64, 3.01, 2.76  1.2       miss
tile_register_insertion_max_ns        4.006                   4.6       pass
tready_clock_to_port_ns               5.004                   2.8       miss
====================================  ======================  ========  ======

The tree builder put the 58 clock gates on the macro tree with the tiles and SRAMs (67 sinks,
clustered four at a time over up to 2,288 um), and each gated net got a tree of its own below its
gate. Only 594 of the 2,608 flops sit on ``clk_regs``. A flop behind a gate therefore sees two
trees in series, and the skew between gated and free flops is 3.4 ns::

    [INFO CTS-0011]  Clock net "clk" for macros has 67 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 594 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 2288.2 um.

A second build with macro clusters of 8 within 150 um and ``-balance_levels`` (``top_02b``) was
worse: 4.06 to 7.06 ns, tile pins at 3.30 to 3.90 ns. It was not kept.

After the tree and repair, at the slow corner with propagated clocks:

============================  ===========  ===========  ===========
Mode                          WNS (ns)     TNS (ns)     Hold (ns)
============================  ===========  ===========  ===========
flow (no case analysis)       -2.933       -527.287     +0.033
func                          -1.819       -92.256
============================  ===========  ===========  ===========

The func misses are the skew: the selector's list gates (``g_entry[*].u_gate_entry``) are clocked
early and the flops that feed them late. Repair added 555 hold buffers.

Not done
--------

- The tree does not meet the plan. The clock gates must be balanced with the flops, either by
  building the top tree to the gates and the free flops as one set of sinks (own trunk and
  ``-clk_nets`` on the gated nets) or by placing each gate at the centre of its flops with
  a gated tree of one or two levels.
- Global routing after the tree ran in the flow (``make top-global-route``). The diode step
  added 1,120 ``sg13g2_antennanp`` cells on tile pin nets and legalized them, but the diodes of
  the halo pins moved up to 637.5 um, to the nearest rows at the channel ends, where they protect
  little. The router ran its 30 congestion iterations several times over, dropping the non-default
  rule of one more clock net each round (GRT-0273), and was stopped after 47 minutes with no
  figure.
- Detailed routing, the antenna check and ``signoff run`` were not run, because global routing
  still overflows.
