Run spare_01: the first placement with spare groups
===================================================

Both levels were placed with the spare groups of release 2.1 and taken through the tree and global
route, to judge the groups before any routing. The flow started from clean_13's synthesis
results (the RTL and the synthesis settings are unchanged), in work areas of their own, at 4
threads to global placement and 6 after. The top read clean_13's routed tile views. The commit was
4118252 with the changes below still in the working tree.

The groups
----------

``flow/common/spares.tcl`` placed 24 groups in the tile and 66 at the top:

.. code-block:: text

   [INFO FLW-0142] spare region core     710.40 x 1130.22 um, 4 x 6 groups, corner 129.4 um
   [INFO FLW-0144] 24 spare groups, 384 cells, 5530 um2; reset tile_rst_n, clock clk
   [INFO FLW-0142] spare region west     150.24 x 1761.48 um, 1 x 8 groups, corner 133.3 um
   [INFO FLW-0142] spare region east     388.80 x 1761.48 um, 2 x 9 groups, corner 137.9 um
   [INFO FLW-0142] spare region band0    784.48 x   95.94 um, 3 x 1 groups, corner 139.3 um
   [INFO FLW-0142] spare region bay1     735.20 x  306.18 um, 4 x 2 groups, corner 119.6 um
   [INFO FLW-0142] spare region bay3     695.36 x  306.18 um, 3 x 2 groups, corner 138.9 um
   [INFO FLW-0144] 66 spare groups, 1056 cells, 15208 um2; reset logic_reset_n, clock clk

Scan stitching took the spare flops with the others: the tile's chains grew from 2 x 1,847 to
2 x 1,859 flops, and the top's own flops from 2,637 to 2,703 (8 chains of 337 to 338).

The floorplan check on the tile's global placement and the top's detailed placement:

.. code-block:: text

   PASS spare_groups           24 groups of 24, 24 complete, 0 incomplete, 0 regions off their count
   PASS spare_distance         worst 129.0 um, 0 of 27608 placed cells beyond 150 um
   PASS spare_groups           66 groups of 66, 66 complete, 0 incomplete, 0 regions off their count
   PASS spare_gates            792 gates, 0 inputs off the tie-low, 0 outputs connected, 0 cells without dont_touch, 0 tie net faults
   PASS spare_flops            66 flops with their gates, 0 faults
   PASS spare_distance         worst 136.7 um (g_strip\[1\].u_memory/u_macro_252), 0 of 23902 placed cells beyond 150 um
   PASS spare_placement        66 groups placed, 0 in a channel, a macro halo or outside the core

The pictures show the groups as small green squares: ``spare_01_tile_placed.png`` (detailed
placement) and ``spare_01_top_placed.png`` (detailed placement). At the top most groups in the
bays stand in rows that hold little logic, since the bays are filled mainly along the bands.

Against clean_13
----------------

=========================  ================  ================  ================  ================
Figure                     tile, clean_13    tile, spare_01    top, clean_13     top, spare_01
=========================  ================  ================  ================  ================
detailed placement, WNS    +0.667 ns         +0.628 ns         +0.332 ns         +0.255 ns
utilization, placement     54.0%             54.7%             68.0%             68.2%
global route, WNS          -0.005 ns         +0.026 ns         -0.023 ns         +0.309 ns
global route, TNS          -0.009 ns         0.000 ns          -0.023 ns         0.000 ns
global route, hold WNS     +0.060 ns         +0.052 ns         -0.240 ns         -0.194 ns
utilization, global route  60.3%             61.0%             68.9%             69.1%
overflow                   0                 0                 0                 0
Metal2 / Metal3 usage      73.8% / 32.0%     74.5% / 32.7%     35.6% / 30.0%     35.5% / 28.3%
wire length, global route  1,751,803 um      1,770,688 um      3,275,935 um      3,132,000 um
=========================  ================  ================  ================  ================

Placement rows are ideal clocks on placement parasitics, and global route rows are the flow's
report after repair, in its own mode (the top's hold row is the flow mode's ``s_axis_tready``
bound, which the flow notes derive). The top's utilization counts the macros. The figures differ
in thread count and the top's tile views from clean_13's, so differences of a few tens of
picoseconds are noise of the placer. The groups cost no slack at global route on either level and
no routing resource: the tile's Metal2 usage rose by 0.8 points and nothing overflowed. We kept
the grid and the keep-outs as they are.

What the run decided
--------------------

- The groups are placed after the tap cell step (``POST_TAPCELL_TCL``) instead of with the scan
  replacement after the floorplan. At the top the macro placer runs even with every macro placed,
  and it stopped on the first group: ``[ERROR MPL-0050] Found fixed non-macro instance
  spare_65_tiehi inside the macro placement area``. The rows are cut by then, and the power grid
  is not yet built.
- The groups are LOCKED. OpenDB has no FIXED status (``ValueError Unknown placement status``),
  and FIRM would be released by ``global_place.tcl``, which frees the registers held beside their
  pins.
- The placed check stopped the first global placement of both levels on the spares' supply pins
  (``placed check: supply pin spare_23_tiehi/VDD is not on a POWER net``, 672 pins in the tile).
  ``global_connect`` skips dont_touch cells (``[WARNING ODB-0383] spare_00_buf is marked do not
  touch and will be skipped in global connections``), so ``spares.tcl`` joins the groups to VDD and
  VSS itself.
- The floorplan check reads the top's detailed placement. On its global placement 22 cells lay
  over a tile, an SRAM or in a channel, up to 601.5 um from a group, and no cell does once placed.
  CI now places the top to detailed placement (about a minute more than global placement).
- The floorplan check's register test counted ``sg13g2_dlygate4sd3_1`` as a latch and now matches
  the flops and latches by name.

Not checked here: the routed levels, sign-off, and the clock reports with the spare flops. The
release run clean_14 covers them.
