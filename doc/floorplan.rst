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

The scripts find the tiles and the SRAMs by their masters and place them from the sizes of their LEF views, so the outline follows the tile abstract. The figures below are for the present tile view of 610.08 x 971.46 um. They will move with the tile's final size, and the rules that produce them stay fixed.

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
Tile height                    971.46      tile view
Core height                    1493.10     2 x 260.82 + 971.46
Core margin                    7.68, 7.56  x and y, to the die edge
Die height                     1508.22
Die width                      3017.28     2 x die height, rounded to 0.96 um
Channel                        39.84       40 um rounded down to whole sites
Tile row                       2559.84     4 x 610.08 + 3 x 39.84
Side region, west and east     221.04      (3001.92 - 2559.84) / 2
=============================  ==========  ========================================

The width is kept at twice the height, so a wider tile narrows the side regions rather than the channels. If a side region would fall below 150 um (``SSS_SIDE_MINIMUM``), the die is widened and the floorplan step warns.

Macro placement
---------------

Tiles 1 and 3 are mirrored about the x axis, so every tile's mem_ edge faces its SRAM and the west_ and east_ pins at mid-height still line up across each channel. The SRAM pins lie along one long edge, so SRAM 0 and SRAM 2 are mirrored to turn that edge up towards tiles 0 and 2. An SRAM is about 174 um wider than a tile. The lower SRAMs are placed flush with the west edge of their tile and the upper ones flush with the east edge. Both ranks then stay inside the span of the tile row, the side regions keep their full height, and the middle of the south edge is open for the clock pin.

===================  ======  =========  =========  =========  =========
Instance             Orient  x1 (um)    y1 (um)    x2 (um)    y2 (um)
===================  ======  =========  =========  =========  =========
tile 0               R0      228.48     268.38     838.56     1239.84
tile 1               MX      878.40     268.38     1488.48    1239.84
tile 2               R0      1528.32    268.38     2138.40    1239.84
tile 3               MX      2178.24    268.38     2788.32    1239.84
SRAM 0               MX      228.48     26.46      1012.96    217.80
SRAM 1               R0      703.68     1288.98    1488.16    1480.32
SRAM 2               MX      1528.32    26.46      2312.80    217.80
SRAM 3               R0      2003.52    1288.98    2788.00    1480.32
===================  ======  =========  =========  =========  =========

The macros are placed as FIRM, so the macro placer of the flow finds nothing to move.

Bays, bands and channels
------------------------

Each tile is served from the side opposite its SRAM. The lanes, halo registers, SRAM control and block running bests of tiles 0 and 2 lie in bays 0 and 2 in the north half, and those of tiles 1 and 3 in bays 1 and 3 in the south half.

====================  ==================  =========================================
Area                  Size (um)           Holds
====================  ==================  =========================================
Bay 0                 475.20 x 260.82     lanes of tile 0, beside the ingest region
Bay 1                 515.36 x 260.82     lanes of tile 1, clock and test pins
Bay 2                 515.04 x 260.82     lanes of tile 2
Bay 3                 475.52 x 260.82     lanes of tile 3, beside the selector
SRAM to tile bands    784.48 x 49.14      read data registers of the wrapper
Channels              39.84 x 971.46      clock drops and halo wires, no cells
====================  ==================  =========================================

The SRAM to tile bands carry no density cap. A cap of 50% left too little room for the 64 read data registers of each wrapper and their hold buffers, and detailed placement failed on 495 cells.

The abstract of a tile blocks Metal1 to Metal5, so every top-level net runs in the bays, the bands and the channels. Wires for tiles 0 and 2 run along the north half and those for tiles 1 and 3 along the south half. A wire that passes an SRAM runs over it on Metal5, since the SRAM obstructs only Metal1 to Metal4. An SRAM is 455 Metal5 tracks tall, and its supply straps take about 70 of them.

Keep-outs follow from that plan:

- Rows are cut one row (3.78 um) above and below every macro and four sites (1.92 um) beside it.
- Row segments shorter than 43.68 um are removed, which clears the channels. A rail left in a channel would reach no TopMetal1 strap of its own net in every channel.
- A second row along each SRAM pin edge is a hard placement blockage, for pin access.
- The outer band behind each SRAM is a hard placement blockage. A cell there could reach the SRAM's pins only across the macro, where Metal2 and Metal4 are blocked.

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

Side pins use Metal3 and the south pins Metal4. clk is centred at x = 1508.64 um, the middle of the south edge.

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

The top flow runs ORFS with ``flow/sss_top/config.mk`` and works in ``build/flow_top``. The tile's LEF and Liberty views are read from the tile flow's results (``SSS_TILE_VIEWS``).

=========================  ===========================================================
Target                     Stage
=========================  ===========================================================
``make top-synth``         synthesis, with sss_tile and the SRAM as black boxes
``make top-floorplan``     outline, macros, keep-outs, pins, power grid
``make top-global-place``  global placement and the placed check
``make top-place``         placement, resizing and timing repair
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
- The remaining overflow comes mostly from lane_data wires that cross a tile (the placer puts some lane registers of tiles 1 and 3 near the stream pins) and from mem_write_data in the SRAM to tile bands. The lanes still have to be guided into their bays. A first attempt with inclusive regions made global placement diverge (GPL-0305), so it was taken out.
- The selector fills most of the east region. Bay 3 is almost empty.
