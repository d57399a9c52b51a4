Top floorplan and power grid
============================

The top, ``sss_top``, is a 2:1 rectangle of about 3.0 x 1.5 mm. The four tiles stand in one row across the middle in strip order, with tile 0 at the west. An SRAM lies above or below each tile with its pin edge facing the tile. The stream ingest and the packet parser fill a region along the west edge, and the selector, the picks and the record output fill one along the east edge. Every other top-level cell sits in a bay or a band next to the tile that it serves.

.. code-block:: text

   +--------+------------+-------------+------------+-------------+--------+
   |        | bay 0      | SRAM 1 (R0) | bay 2      | SRAM 3 (R0) |        |
   |        +------------+-------------+------------+-------------+        |
   | ingest | tile 0     | tile 1      | tile 2     | tile 3      | select |
   | parser | (R0)       | (MX)        | (R0)       | (MX)        | picks  |
   |        +------------+-------------+------------+-------------+ output |
   |        | SRAM 0 (MX)    | bay 1   | SRAM 2 (MX)    | bay 3   |        |
   +--------+----------------+---------+----------------+---------+--------+
                                        ^ clk, rst_n, test_mode, scan pins

The scripts find the tiles and the SRAMs by their masters and place them from the sizes of their LEF views, so the outline follows the tile abstract. The figures below are for the tile view of 720.00 x 1144.08 um, written from the tile's placed database. They will move with the tile's final size, and the rules that produce them stay fixed.

Outline
-------

The height is set by the tile row and the two SRAM ranks. Each half of the core below and above the tile row holds a band along the core edge, an SRAM and the band between the SRAM's pin edge and its tile. Each half is rounded up to whole rows of 3.78 um.

=============================  ==========  ========================================
Item                           Size (um)   Reason
=============================  ==========  ========================================
Outer band                     18.90       5 rows for wires along the die edge
SRAM height                    191.34      RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM to tile band              49.14       13 rows for the read data registers
Half, rounded to rows          260.82      69 rows
Tile height                    1145.34     tile view, rounded up to 303 rows
Core height                    1666.98     2 x 260.82 + 1145.34
Core margin                    7.68, 7.56  x and y, to the die edge
Die height                     1682.10
Die width                      3364.80     2 x die height, core rounded to 0.96 um
Channel                        39.84       40 um rounded down to whole sites
Tile row                       2999.52     4 x 720.00 + 3 x 39.84
Side region, west and east     174.96      (3349.44 - 2999.52) / 2
=============================  ==========  ========================================

The width is kept at twice the height, so a wider tile narrows the side regions rather than the channels. If a side region would fall below 150 um (``SSS_SIDE_MINIMUM``), the die is widened and the floorplan step warns.

Macro placement
---------------

Tiles 1 and 3 are mirrored about the x axis, so every tile's ``mem_`` edge faces its SRAM and the ``west_`` and ``east_`` pins at mid-height still line up across each channel. The SRAM pins lie along one long edge, so SRAM 0 and SRAM 2 are mirrored to turn that edge up towards tiles 0 and 2. An SRAM is about 64 um wider than a tile. The lower SRAMs are placed flush with the west edge of their tile and the upper ones flush with the east edge. Both ranks then stay inside the span of the tile row, the side regions keep their full height, and the middle of the south edge is open for the clock pin.

===================  ======  =========  =========  =========  =========
Instance             Orient  x1 (um)    y1 (um)    x2 (um)    y2 (um)
===================  ======  =========  =========  =========  =========
tile 0               R0      182.88     268.38     902.88     1412.46
tile 1               MX      942.72     268.38     1662.72    1412.46
tile 2               R0      1702.56    268.38     2422.56    1412.46
tile 3               MX      2462.40    268.38     3182.40    1412.46
SRAM 0               MX      182.88     26.46      967.36     217.80
SRAM 1               R0      877.92     1462.86    1662.40    1654.20
SRAM 2               MX      1702.56    26.46      2487.04    217.80
SRAM 3               R0      2397.60    1462.86    3182.08    1654.20
===================  ======  =========  =========  =========  =========

The macros are placed as FIRM, so the macro placer of the flow finds nothing to move.

Bays, bands and channels
------------------------

Each tile is served from the side opposite its SRAM. The lanes, halo registers, SRAM control and block running bests of tiles 0 and 2 lie in bays 0 and 2 in the north half, and those of tiles 1 and 3 in bays 1 and 3 in the south half.

====================  ==================  =========================================
Area                  Size (um)           Holds
====================  ==================  =========================================
Bay 0                 695.04 x 260.82     lanes of tile 0, beside the ingest region
Bay 1                 735.20 x 260.82     lanes of tile 1, clock and test pins
Bay 2                 735.20 x 260.82     lanes of tile 2
Bay 3                 695.36 x 260.82     lanes of tile 3, beside the selector
SRAM to tile bands    784.48 x 49.14      read data registers of the wrapper
Channels              39.84 x 1144.08     clock drops and halo wires, no cells
====================  ==================  =========================================

The SRAM to tile bands carry no density cap. A cap of 50% left too little room for the 64 read data registers of each wrapper and their hold buffers, and detailed placement failed on 495 cells.

The abstract of a tile blocks Metal1 to Metal5, so every top-level net runs in the bays, the bands and the channels. Wires for tiles 0 and 2 run along the north half and those for tiles 1 and 3 along the south half. A wire that passes an SRAM runs over it on Metal5, since the SRAM obstructs only Metal1 to Metal4. An SRAM is 455 Metal5 tracks tall, and its supply straps take about 70 of them.

Keep-outs follow from that plan:

- Rows are cut one row (3.78 um) above and below every macro and four sites (1.92 um) beside it.
- Row segments shorter than 43.68 um are removed, which clears the channels. A rail left in a channel would reach no TopMetal1 strap of its own net in every channel.
- A second row along each SRAM pin edge is a hard placement blockage, for pin access.
- The outer band behind each SRAM is a hard placement blockage. A cell there could reach the SRAM's pins only across the macro, where Metal2 and Metal4 are blocked.

Registers at the tile pins
--------------------------

``flow/sss_top/tile_registers.tcl`` places every top register whose output drives an input pin of one tile before the first placement. It is not in the flow at present, because it raised the global route overflow (60,403 against 55,444 without it) while its registers' input muxes stayed beside the stream pins. It runs as ``PRE_GLOBAL_PLACE_SKIP_IO_TCL`` when set. These are the lane registers, the read data registers of the SRAM wrappers and the halo registers, 588 in all. Each goes to the free row site nearest a target beside its pin:

- a pin on the north or south edge of a tile is served straight across that edge, so the lane registers land in the tile's bay and the read data registers in the SRAM to tile band;
- a halo pin faces a channel, which has no rows, so its register goes to the end of the channel on the side that serves the driven tile (north for tiles 0 and 2, south for tiles 1 and 3).

The script takes the registers in order along x, keeps out of hard placement blockages and never overlaps two of them, so the result is legal as placed. The registers stay FIRM through both global placements and the scan stitch, which therefore orders the chains with them in place. ``flow/sss_top/global_place.tcl`` runs the placed check and then releases them, so that resizing, timing repair and legalization treat them like any other cell.

The reset register reaches all four tiles and is left to the placer.

Pins
----

Pins are placed by side from the port names. The stream data bits of strips 0 and 2 lie above the handshake pins at mid-height of the west edge and those of strips 1 and 3 below, in the same order as the halves of the die that they feed.

=================================================  =====  ===================================
Ports                                              Edge   Span from the edge's midpoint (um)
=================================================  =====  ===================================
s_axis_tdata, strips 0 and 2 (bits 31:0, 95:64)    west   +20 to +180
s_axis_tuser, s_axis_tlast, s_axis_tvalid, tready  west   -15 to +15
s_axis_tdata, strips 1 and 3 (bits 63:32, 127:96)  west   -180 to -20
site_data, site_valid, site_ready, status_*        east   -120 to +120
clk                                                south  centre of the channel of tiles 1, 2
rst_n, test_mode, scan_en, scan_in, scan_out       south  130 um west of clk
=================================================  =====  ===================================

Side pins use Metal3 and the south pins Metal4. clk is centred at x = 1682.64 um, 0.24 um from the middle of the south edge.

Power grid
----------

The top has one supply pair, VDD and VSS, with its grid on Metal5 and TopMetal1 and its pins on TopMetal1. TopMetal2 is left to the chip.

=====================  ==========  ========  ==========  =====================================
Layer                  Width (um)  Pitch     Direction   Use
=====================  ==========  ========  ==========  =====================================
Metal1                 0.44        3.78      horizontal  cell rails
TopMetal1              6.0         61.56     vertical    straps and pins, to the die edge
Metal5 over each SRAM  2.0         30.24     horizontal  crosses the SRAM's Metal4 supply pins
=====================  ==========  ========  ==========  =====================================

- The rails reach TopMetal1 through via stacks. There are no Metal5 straps over the cell areas, because a strap there would sit on those stacks and take Metal5 tracks from the bands.
- Each SRAM has its own grid of Metal5 straps that crosses its upright Metal4 pins (VDD!, VDDARRAY! and VSS!) and joins the TopMetal1 straps. VDD! and VDDARRAY! are both on VDD.
- A tile brings its own Metal5 straps as supply pins, and the top drops TopVia1 onto them wherever a TopMetal1 strap crosses.

Both nets pass the connectivity check of the grid (PSM-0040) after the grid is built. Static IR drop has not been analysed yet. The limit for the top is 1.5% of the supply.

Running the flow
----------------

The top flow runs ORFS with ``flow/sss_top/config.mk`` and works in ``build/flow_top`` (``TOP_WORK`` moves it). The tile's LEF and Liberty views are read from the tile flow's results (``SSS_TILE_VIEWS``).

The hooks run in this order:

- ``outline.tcl`` (``PRE_FLOORPLAN_TCL``) sets the die from the tile and SRAM views;
- ``floorplan.tcl`` (``FOOTPRINT_TCL``) places the macros, cuts the rows, adds the blockages and places the pins;
- ``scan_replace.tcl`` (``POST_FLOORPLAN_TCL``) swaps every flop for its scan twin, ahead of the power grid;
- ``scan_stitch.tcl`` (``POST_GLOBAL_PLACE_SKIP_IO_TCL``) stitches the eight chains through the tiles;
- ``global_place.tcl`` (``POST_GLOBAL_PLACE_TCL``) runs the placed check and releases any tile registers held FIRM;
- ``cts_repair.tcl`` (``POST_CTS_TCL``) reads the SDC again on the built tree and repairs;
- ``tile_antennas.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) adds a diode beside every tile input pin and beside every top gate on a tile output, because the tile abstract has no antenna figures.

=========================  ===========================================================
Target                     Stage
=========================  ===========================================================
``make top-synth``         synthesis, with sss_tile and the SRAM as black boxes
``make top-floorplan``     outline, macros, keep-outs, pins, power grid
``make top-global-place``  global placement and the placed check
``make top-place``         placement, resizing and timing repair
``make top-cts``           clock tree, then repair against the built tree
``make top-global-route``  tile pin diodes, global route, antenna repair
``make top-route``         detailed route
``make top-final``         fill, GDS and the final reports
``make top-clock``         clock budgets of ``4_cts.odb`` (``scripts/clock_report.tcl``)
``make top-clean``         removes the top's results
=========================  ===========================================================

First results
-------------

The first runs used the top RTL with a tile view of the planned size, whose pins have fixed setup and clock to output times and no paths inside. Timing is at the slow corner with an ideal clock. The figures are therefore estimates.

===============================  =============  ==========  ======================
Stage                            Worst setup    TNS         Global route overflow
===============================  =============  ==========  ======================
Global placement                 -1.89 ns       -7.84 ns
Detailed placement               -0.53 ns       -0.53 ns
Timing repair                    +0.24 ns       0           1,244
===============================  =============  ==========  ======================

- Before timing repair, the worst paths run from the phase counter (``u_phase``) through the beat decode in ``u_ingest`` to the lane registers of tile 2, about 1.5 mm away. The decode takes 2.3 ns before the first long wire. After repair the worst path lies inside the selector. Repair added 613 hold buffers.
- In the first run the outer bands behind the SRAMs held cells, and their wires crossed the SRAMs on Metal2 and Metal4. Global routing then overflowed by 28,926 (21,389 of it over the SRAMs). Blocking those bands brought the overflow down to 1,244.
- The remaining overflow came mostly from lane_data wires that crossed a tile (the placer put some lane registers of tiles 1 and 3 near the stream pins) and from mem_write_data in the SRAM to tile bands. Inclusive regions for the lanes made global placement diverge (GPL-0305), so the registers are now placed by script (see above).
- The selector fills most of the east region. Bay 3 is almost empty.

Results with scan and the tile's placed view
--------------------------------------------

With scan and a tile view written from the tile's placed database (720.00 x 1144.08 um), the top places within the allowed setup miss but does not route. Figures at the slow corner, func mode, estimated parasitics:

===============================  =============  ==========  ======================
Stage                            Worst setup    TNS         Global route overflow
===============================  =============  ==========  ======================
Placement, timing repaired       -0.215 ns      -3.105 ns   60,403
Clock tree, repaired             -1.819 ns      -92.256 ns
===============================  =============  ==========  ======================

- The selector has about 16,400 of the top's 20,300 cells before repair, and it does not fit in the east region (174.96 um wide). The placer spreads it over the east region, the north bays and bay 1, so many of its nets must pass between the halves of the die. With the channels full the router crosses the tiles, where no track is free. The congested gcells name selector nets 25,560 times and lane nets 694 times.
- Placing the tile input registers by script put every lane, read data and halo register beside its pin, but it raised the overflow from 20,697 to 27,980 on the stand-in view and from 55,444 to 60,403 on the placed view, because each lane register's input mux stayed beside the stream pins. The table above is for the run with it; without it placement gave -0.180 ns and -0.956 ns.
- The clock tree misses its budgets. The tree builder puts the 58 clock gates on the macro tree with the tiles and SRAMs and gives each gated net a tree of its own, so gated flops see two trees in series. Insertion runs from 2.94 to 6.38 ns, the stream registers reach 4.54 ns, the tile clk pins 2.64 to 3.01 ns and s_axis_tready 5.00 ns from the clk pin.

The floorplan has to give the selector room on one side of the tile row, and the clock gates have to be balanced with the flops, before the top can route. Detailed routing, the antenna check and sign-off have not been run.
