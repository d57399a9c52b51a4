Top 05: stream regions and inverter spokes in the top's clock tree
===================================================================

The stream port registers reached their clock 1.74 to 1.84 ns after the clk pin in the routed
tops of top_03g and top_04, against 1.5 ns. They sit in a column at the west edge, 2.2 to 2.6 mm
of trunk from the pin, and shared the west regions' trees with the ingest logic. The spoke ended
at the centre of the west region (y = 1,164 um), the tree builder went back down through two
levels to the stream gate clones, and a clone with 8 registers took 0.35 ns. The trunk took about
0.21 ns a stage of ``sg13g2_buf_16`` every 600 um.

All runs below share one placement, made again in ``build/h_clock/work`` from the working tree
(the make target found the flow settings and the SDC newer than the results of ``top_05a`` and
redid synthesis and placement). The tree stage was then rerun alone with ``do-cts``, once with the
scripts before this change and once with the new ones. Tile views ``build/tile_views/r4``, slow
corner, func mode.

Change
------

- ``clock_prepare.tcl`` finds the stream port registers by their timed paths (as the clock report
  does), takes them and their gate clones out of the west regions, and splits the stream gates
  again to 4 registers a clone (14 clones added). The 36 stream sinks are grouped by 8 along the
  column, with the free registers (``s_axis_tready`` among them) apart, and each group gets a
  region buffer of its own that drives it directly (6 stream regions, no tree builder below).
- ``clock_trunk.tcl`` gives the stream regions' spokes a root buffer of their own and builds every
  spoke of ``sg13g2_inv_16`` pairs. A buffer takes the stage beside a shared root buffer and the
  stage at the top of the channel, where an inverter's 48 fF loaded the unbuffered run.
- The region balance now pads a region only until its earliest port register is within 0.4 ns of
  the mean, with the port registers found under the functional mode's case analysis. The old rule
  (every region to 0.2 ns below the mean) padded regions that hold no port register. The stream
  regions are padded only up to 0.05 ns below the latest of them.
- A clock buffer with more than 8 loads is split in two by location before the balance. The tree
  builder had left two nets of 16 loads in region c4s.

::

    [INFO FLW-0065] 36 stream sinks (14 gate clones added) in 6 regions
    [INFO FLW-0063] 24 clock spokes from 4 root buffers
    [INFO FLW-0067] 2 clock buffers split to keep 8 loads a driver
    [INFO FLW-0062] pass 1 clock_region_stream_6     2 registers, mean 1.097 ns, earliest port 1.081 ns, 3 buffers added
    [INFO FLW-0062] pass 1 clock_region_c3s        176 registers, mean 1.414 ns, earliest port 1.235 ns, 2 buffers added

The inverter stages are named ``trunk_*``, since ``eco.tcl`` takes an output pin X for every
``clock_*`` instance. The trunk now has 72 inverters and 30 buffers.

Results
-------

``make top-clock TOP_CLOCK_STAGE=4_cts TOP_TILE_INSERTION=1.2`` on each tree (placement
parasitics), and the same script with parasitics from a global route of the tree stage
(``global_route`` with the flow's layer adjustments, then ``estimate_parasitics
-global_routing``):

================================  ===========  ===========  ===========  ===========  ========
Figure (ns)                       before,      after,       before,      after,       Limit
                                  placement    placement    global rt.   global rt.
================================  ===========  ===========  ===========  ===========  ========
top registers, min / max          1.52 / 2.56  1.35 / 2.50  1.35 / 2.20  1.11 / 2.12  max 4.6
top registers, mean               2.038        1.968        1.785        1.720
stream registers, latest          2.059        1.646        1.802        1.437        1.5
port registers, from the mean     0.515        0.473        0.439        0.460        0.5
tile clk pins, tiles 0 to 3       1.60 0.73    1.57 0.76    1.19 0.64    1.22 0.71    1.2
                                  1.30 1.03    1.31 0.99    0.99 0.79    1.01 0.73
clk pin to s_axis_tready          2.542        2.630        2.375        2.423        2.8
clock nets over 8 loads           2            0
================================  ===========  ===========  ===========  ===========  ========

With fast corner libraries and placement parasitics the port registers stay within 0.355 ns of
the mean (0.360 before). After repair the tree stage ends at -0.009 ns before and +0.020 ns after,
hold +0.050 ns in both.

The flow's global route of the new tree (``do-5_1_grt``) had no overflow after its extra
iterations, as in top_05a, with 3,088,555 um of wire against 3,069,216 um. Setup repair there
ended at +0.012 ns, but hold repair stopped at -0.034 ns on one scan input::

    final |       0 |       0 |            0 |    +0.0% |  -0.034 |  -0.034 | u_selector/g_block[0].u_block/input_low[3]$_DFF_P_/SCD
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The stream registers come to 1.44 ns with global-route wires, while the placement estimate stays
at 1.65 ns. The estimate prices every clock wire at 2.49 ohm/um, so a spoke of inverters costs
about 0.36 ns a millimetre there whatever the spacing (400 to 800 um tried). The farthest stream
registers, at y = 1,077 um, are 2.6 mm from the pin, which with the root, the region buffer and
the gate puts them near 1.6 ns in that estimate.

Not done
--------

- No detailed route, extraction or sign-off run of the new tree was made, so the figures above
  rest on estimated parasitics and on the tile's abstract views. The typical corner was not
  measured.
- The hold miss left at global route was not followed up.
- Tile pins 0 and 2 stay over 1.2 ns in the placement estimate, and tile 0 is at 1.22 ns with
  global-route wires.
- Non-default rules on the stream spokes were not tried. The flow's estimate cannot show them.
- The stream pins span the middle 360 um of the west edge (y = 708 to 1,068 um). Placed towards
  the south end, they would shorten the stream spokes by up to 0.4 mm, but the pins belong to the
  floorplan and were left as they are.
