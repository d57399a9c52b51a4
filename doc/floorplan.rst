Top floorplan and power grid
============================

The top, ``sss_top``, is a 2:1 rectangle of about 3.55 x 1.78 mm. The four tiles stand in one row across the middle in strip order, with tile 0 at the west. An SRAM lies above or below each tile with its pin edge facing the tile. The stream ingest and the packet parser fill a region along the west edge, and the selector, the picks and the record output fill one along the east edge. Every other top-level cell sits in a bay or a band next to the tile that it serves.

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

The scripts find the tiles and the SRAMs by their masters and place them from the sizes of their LEF views, and they size the side regions from the cells that fill them, so the outline follows the tile abstract and the netlist. The figures below are for the tile view of 720.00 x 1144.08 um and the current top netlist. They will move with the tile's final size, and the rules that produce them stay fixed.

Outline
-------

The least height is set by the tile row and the two SRAM ranks. Each half of the core below and above the tile row holds a band along the core edge, an SRAM and the band between the SRAM's pin edge and its tile. Each half is rounded up to whole rows of 3.78 um.

The width is the tile row and two side regions. ``flow/sss_top/outline.tcl`` adds up the synthesized cell area of the modules that each side region holds, leaving out the ABC buffers that the floorplan step removes:

- the west region holds ``u_ingest`` and ``u_phase``;
- the east region holds ``u_selector`` without its four block units (they serve the tiles from the bays), ``u_output`` and ``u_status``.

Scan flops, tie cells and repair buffers grow the synthesized area by 1.45 (``SSS_AREA_GROWTH``, the placed over the synthesized area of run top_02). A region is that grown area at the placement density (``PLACE_DENSITY``) over the least core height. The west region never drops below 150 um (``SSS_SIDE_MINIMUM``), because every stream bit runs through it to both bands: about 260 wires up and down, against some 370 usable tracks on Metal2 and Metal4 in 150 um. When the row and the regions need more than twice the height, the die grows in both directions, and the extra height goes to the bands between the SRAMs and the tiles.

=============================  ==========  ===================================================
Item                           Size (um)   Reason
=============================  ==========  ===================================================
Outer band                     18.90       5 rows for wires along the die edge
SRAM height                    191.34      RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM to tile band, least       49.14       13 rows for the read data registers
Tile height                    1145.34     tile view, rounded up to 303 rows
Least core height              1666.98     2 x 260.82 + 1145.34
Channel                        39.84       40 um rounded down to whole sites
Tile row                       2999.52     4 x 720.00 + 3 x 39.84
West region                    150.24      15,696 um2, floored at 150 um
East region                    388.80      176,318 um2 x 1.45 / 0.40 / 1666.98 um, rounded
Core                           3538.56     x 1761.48, from the width at 2:1
Core margin                    7.68, 7.56  x and y, to the die edge
Die                            3553.92     x 1776.60
=============================  ==========  ===================================================

The tile row stands in the middle of the core height, and the bands between the SRAMs and the tiles are 95.94 um (south) and 99.54 um (north).

Macro placement
---------------

Tiles 1 and 3 are mirrored about the x axis, so every tile's ``mem_`` edge faces its SRAM and the ``west_`` and ``east_`` pins at mid-height still line up across each channel. The SRAM pins lie along one long edge, so SRAM 0 and SRAM 2 are mirrored to turn that edge up towards tiles 0 and 2. An SRAM is about 64 um wider than a tile. The lower SRAMs are placed flush with the west edge of their tile and the upper ones flush with the east edge. Both ranks then stay inside the span of the tile row, the side regions keep their full height, and the south edge under the channel between tiles 1 and 2 is open for the clock pin. Both SRAM ranks sit on the outer bands.

===================  ======  =========  =========  =========  =========
Instance             Orient  x1 (um)    y1 (um)    x2 (um)    y2 (um)
===================  ======  =========  =========  =========  =========
tile 0               R0      157.92     313.74     877.92     1457.82
tile 1               MX      917.76     313.74     1637.76    1457.82
tile 2               R0      1677.60    313.74     2397.60    1457.82
tile 3               MX      2437.44    313.74     3157.44    1457.82
SRAM 0               MX      157.92     26.46      942.40     217.80
SRAM 1               R0      852.96     1557.36    1637.44    1748.70
SRAM 2               MX      1677.60    26.46      2462.08    217.80
SRAM 3               R0      2372.64    1557.36    3157.12    1748.70
===================  ======  =========  =========  =========  =========

The macros are placed as FIRM, so the macro placer of the flow finds nothing to move.

Bays, bands and channels
------------------------

Each tile is served from the side opposite its SRAM. The lanes, halo registers, SRAM control and block running bests of tiles 0 and 2 lie in bays 0 and 2 in the north half, and those of tiles 1 and 3 in bays 1 and 3 in the south half.

====================  ==================  =========================================
Area                  Size (um)           Holds
====================  ==================  =========================================
Bay 0                 695.04 x 311.22     lanes of tile 0, beside the ingest region
Bay 1                 735.20 x 306.18     lanes of tile 1, clock and test pins
Bay 2                 735.20 x 311.22     lanes of tile 2
Bay 3                 695.36 x 306.18     lanes of tile 3, beside the selector
SRAM to tile bands    784.48 x 96 to 100  read data registers of the wrapper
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

An earlier placement of the top registers that drive an input pin of one tile, each beside its pin, raised the global route overflow (60,403 against 55,444 without it, runs top_02 and top_02d), because the registers' input muxes stayed beside the stream pins. It was dropped.

The ``s_axis_tready`` register is placed by ``flow/sss_top/ready_register.tcl`` (``PRE_GLOBAL_PLACE_TCL``). The specification allows 2.5 ns from the ``clk`` pin to the ``s_axis_tready`` pin in release 2.0, while sign-off sees only the port's 5.2 ns budget, so the placer had put the register 600 um from its pin and the output buffer's wire took 0.62 ns (run grade_01). The script finds the register that drives the port, through buffers, and holds it FIRM in the row nearest the pin, 20 sites in from the core's edge, through global placement. The flow's own mode of the SDC also times the port from the ``clk`` pin (section "Stream port clock"), so that repair sizes the register and its output buffer. ``flow/sss_top/global_place.tcl`` runs the placed check and then releases the register, so that resizing, timing repair and legalization treat it like any other cell.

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
rst_n, test_mode, scan_en, scan_in, scan_out       south  4 to 130 um west of clk
=================================================  =====  ===================================

Side pins are on Metal3. clk is placed on Metal4 by the floorplan script and stays there. The floorplan asks for Metal4 on the other south pins as well, but ORFS's pin placement step (``3_2_place_iop``), after the first global placement, places them again on the platform's vertical pin layer (``IO_PLACER_V``). In the layout they are therefore on Metal2, within the same span. clk is centred in the channel between tiles 1 and 2 at x = 1657.92 um, 119 um west of the middle of the south edge, because the east region is wider than the west one. The trunk of the clock tree leaves the pin up that channel and along the south band.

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

Both nets pass the connectivity check of the grid (PSM-0040) after the grid is built. The limit for static IR drop in the top is 1.5% of the supply, and the sign-off run of ``top_04`` gives 0.085% (1.02 mV), with ideal supplies at the TopMetal1 pins. The flow's own analysis, with its default feed points, gave 1.56% on VDD and 1.60% on VSS for run ``top_03g``.

Clock tree
----------

The top's clock reaches 2,608 registers, 58 clock gates, the four SRAMs and the four tiles from the clk pin in the middle of the south edge. The tree is built in three parts, so that the clock gates stand at the leaves and the tiles keep their own early branches.

- Each clock gate is split into clones that drive at most 8 registers within 100 um of each other (``SSS_GATE_SINKS``, ``SSS_GATE_SPAN``), and each clone sits at the centre of its registers (``flow/common/clock_gates.tcl``). The 58 gates become about 500, and no gated net needs a buffer of its own.
- The sinks on ``clk`` (free registers, gates and SRAMs) are split into clock regions of the floorplan: the west region and each tile's column, each in a north and a south half, and the east region in four parts along its height. A ``sg13g2_buf_16`` at the centre of each region's sinks drives them, and the tree builder makes a tree inside each region only (clusters of 8 within 100 um, buffers every 200 um, no latency balancing).
- The tiles are taken off the tree before it is built. A tile view gives its clk pin the tile's own insertion delay (1.66 ns at the slow corner), and the tree builder then held every top register back to the farthest tile pin plus that delay. After the tree each tile pin and each region buffer gets a spoke of its own from clk: a chain of ``sg13g2_buf_16`` every 600 um (``SSS_TRUNK_SPACING``) along the south band and, in the side regions, up to the sink. Spokes to the bays and tile pins of the north half run up the channel under the clk pin and along the north band. The channel has no rows, so its 1.1 mm run has a buffer at each end only. Each tile pin thus gets the shortest buffered path from clk, and its registers follow the top's by the step of the architecture.
- Regions near the root arrive over 1 ns before the far ones. A region whose registers arrive more than 0.2 ns before the mean of all the top's registers gets ``sg13g2_buf_4`` stages (about 0.12 ns each) ahead of its region buffer, in two measured passes. Late regions are left alone, so the stream registers stay as early as the trunk allows.

Stream port clock
~~~~~~~~~~~~~~~~~

The requirements give the stream port registers at most 1.5 ns of insertion, and sign-off holds every port register within 0.5 ns of the mean of the top's registers. The stream pins lie on the west edge, 2.2 to 2.6 mm of trunk from the clk pin, and with the west regions' trees they reached 1.74 to 1.84 ns (top_03g, top_04). They now have a branch of their own:

- The registers on ``s_axis_*`` ports are found by their timed paths, as the clock report finds them, and taken out of the west regions with their gate clones. Their gates are cloned again to 4 registers a clone, which cuts a clone's delay from about 0.35 to 0.25 ns.
- The 36 stream sinks are grouped by 8 along the west column, with the free registers (``s_axis_tready`` and ``s_axis_tvalid``) apart, and each group gets a region buffer that drives it directly, with no tree below it.
- The stream spokes have a root buffer of their own, and every spoke is built of ``sg13g2_inv_16`` pairs, about 0.06 ns a stage faster than buffers. A buffer stands beside a shared root buffer and at the top of the channel.
- The region balance pads a region only until its earliest port register is within 0.4 ns of the mean, and the stream regions only up to 0.05 ns below the latest of them, so that they stay early and inside the port window.
- Any clock driver with more than 8 loads is split in two by location, its twin on the same input, and the parents are checked again (``flow/common/clock_split.tcl``). The ECO stage uses the same split.

The clk pin stays in the middle of the south edge, where it serves the east region, which holds most of the registers, and the four tile pins. At global route the branch gave 1.437 ns at the latest stream register, against 1.802 ns before (run top_05, ``runs/top_05_stream_clock.rst``).

Release 2.0 changes the branch in four ways, because with Liberty 0.1.4 from synthesis on the latest stream register reached 1.506 ns in the routed top (run grade_03) against the 1.5 ns limit, and ``s_axis_tready`` had 2.5 ns instead of 2.8 ns:

- The stream regions have no region buffer. Once the spokes are built, each spoke's last stage drives its region's clock gates and free registers directly, and the region's pads go ahead of that stage, beside it. A region whose spoke has no stage of its own keeps its buffer.
- The stream regions are padded to the nearest whole stage of 0.05 ns below the latest of them, in place of the stage below, so that they lie closer together inside the port window. In the routed top of run clean_11 this left the unpadded regions earliest: a stream register 0.502 ns before the mean of the top's registers against the 0.5 ns window, while the latest stream register had 0.134 ns to spare below 1.5 ns. Since then every stream region is padded up to that level (a whole stage or more), and the level is taken in the balance's first pass, before any pad, since each later pass would otherwise raise it to its latest padded region. On clean_11's placement the tree stage then put the stream regions at 1.557 to 1.616 ns (placement parasitics), against 1.462 to 1.566 ns with the nearest stage.
- The region of the ``s_axis_tready`` register is padded up to the level of the other stream regions, not to the nearest stage. With the register at its pin its path to the pin is short, and sign-off times its hold from the mean: placed earlier, by the window rule or to the nearest stage, it read -0.025 ns of hold at the tree stage (run grade_05). The flow's own mode times the port from its ideal edge at both bounds, 2.7 ns at most, which the repair's 0.3 ns setup margin holds to 2.4 ns, and 1.0 ns at least, which stands for the mean at the fast corner, so that hold repair pads the port.
- The stream gates take TVALID with TREADY as their enable, and the gating check sits at each gate's clock pin, about 0.3 ns ahead of its registers. ``repair_design`` had driven the 36 clones along the west column through a chain of eight buffers of 0.77 ns (run grade_02). The buffers that feed only these enables are removed, and the enable is driven through one ``sg13g2_buf_16`` beside its driver and one ``sg13g2_buf_8`` for every 8 gates, at their centre.

At the tree stage of the same placement (run grade_05) the four changes took the latest stream register from 1.657 to 1.631 ns, with ``s_axis_tready`` at 2.28 ns, its hold from the mean at +0.051 ns and the port registers' largest offset from the mean unchanged at 0.52 ns. These figures rest on placement parasitics, which read the stream registers about 0.16 ns later than the routed extraction (run grade_03). The released figures are in the integration notes.

The tree builder of the flow, left to itself, put the gates on the macro tree with the tiles and balanced the two with chains of delay buffers: 277 to 556 of them, and 4 to 6 ns of insertion. The clock report (``make top-clock``) holds the result to the budgets of the architecture.

Running the flow
----------------

The top flow runs ORFS with ``flow/sss_top/config.mk`` and works in ``build/flow_top`` (``TOP_WORK`` moves it). The tile's LEF and Liberty views are read from the tile flow's results (``SSS_TILE_VIEWS``).

The hooks run in this order:

- ``outline.tcl`` (``PRE_FLOORPLAN_TCL``) sizes the side regions from the netlist and sets the die from them and the tile and SRAM views;
- ``floorplan.tcl`` (``FOOTPRINT_TCL``) places the macros, cuts the rows, adds the blockages and places the pins;
- ``scan_replace.tcl`` (``POST_FLOORPLAN_TCL``) swaps every flop for its scan twin, ahead of the power grid;
- ``spares.tcl`` (``POST_TAPCELL_TCL``) places the spare groups LOCKED on their grid, after the rows are cut and ahead of the power grid (specification, section "Spare cells (release 2.1)");
- ``scan_stitch.tcl`` (``POST_GLOBAL_PLACE_SKIP_IO_TCL``) stitches the eight chains through the tiles;
- ``global_place.tcl`` (``POST_GLOBAL_PLACE_TCL``) runs the placed check and releases the ``s_axis_tready`` register held FIRM;
- ``clock_prepare.tcl`` (``PRE_CTS_TCL``) clones the clock gates (``flow/common/clock_gates.tcl``), takes the tiles off the tree and splits the sinks into clock regions;
- ``clock_trunk.tcl`` (``POST_CTS_TCL``) buffers the trunk to the regions and the tiles, balances the regions and then runs ``cts_repair.tcl``, which reads the SDC again on the built tree and repairs;
- ``tile_antennas.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) adds a diode beside every tile input pin and beside every top gate on a tile output, because the tile abstracts of releases 1.1 and 1.2 had no antenna figures. The abstract now gives each pin's gate and diffusion area, so the top's antenna check and repair also judge the nets that end at a tile pin.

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

The floorplan has to give the selector room on one side of the tile row, and the clock gates have to be balanced with the flops, before the top can route.

Results with sized side regions and clock regions
-------------------------------------------------

With the side regions sized from the netlist, the placement density at 0.40, the clock regions with their spokes and the routed tile's views, the top routes. Figures at the slow corner in func mode (hold at the fast corner), from run top_03g. The tile views rest on the tile's abstract, so the figures are estimates.

===============================  =============  ==========  =========  ======================
Stage                            Worst setup    TNS         Hold       Global route overflow
===============================  =============  ==========  =========  ======================
Placement, timing repaired       -0.031 ns      -0.031 ns
Clock tree, repaired             -0.272 ns      -11.815 ns
Global route                                                           0
Final, extracted                 -0.316 ns      -6.148 ns   +0.016 ns
===============================  =============  ==========  =========  ======================

- The overflow fell from 60,403 to 491 when the east region grew from 175 to 282 um, and to 0 once the density went from 0.55 to 0.40. At 0.55 the candidate list packed into the south-east corner and overflowed there on Metal2 and Metal4. Holding the selector in the east region by an inclusive region during global placement raised the overflow to 5,009, because the ingest, the lanes and the block units then spread over both halves.
- Detailed routing ends with no violation and 2.59 m of wire, and the antenna check finds nothing after repair (256 diodes).
- The worst paths run into the candidate list's entry gates from the block units' ``block_pending``. The buffers on the gate enables are raised to ``sg13g2_buf_8`` after the tree, because the resizer does not repair the gating checks at the cloned gates, and with the weak fanout buffers of ``repair_design`` the lane gates missed by 1.0 ns after routing.
- The flow's own static analysis gives 1.56% of IR drop on VDD and 1.60% on VSS, against 1.5%.

Clock figures of the routed database with its SPEF (``scripts/clock_report.tcl``):

===================================  ============================  ========  ======
Figure                               Measured (ns)                 Limit     Result
===================================  ============================  ========  ======
top registers, min / mean / max      1.288 / 1.768 / 2.146         4.6       pass
stream registers, latest             1.836                         1.5       miss
port registers, farthest from mean   0.475                         0.5       pass
tile clk pins, tiles 0 to 3          1.246, 0.623, 1.043, 0.885    1.2       miss
clk pin to s_axis_tready             2.421                         2.8       pass
===================================  ============================  ========  ======

The stream registers are about 2.1 mm of trunk from the clk pin at the middle of the south edge, and the trunk, the region's tree and the gate take 1.8 ns to them at the slow corner. Tile 0's pin is the farthest north spoke, and the channel it climbs has no rows for a buffer.

