Top 03: clock regions, tile branches and the first routed top
==============================================================

In top_02 the tree builder put the 58 clock gates on its macro tree with the tiles and the SRAMs,
and every gated net got a tree of its own below its gate, so that gated registers saw two trees in
series. Insertion ran to 6.38 ns and nothing was routed. The experiments below were built on the
placement of ``top_03a`` (``build/flow_top_old``), each from the same ``3_place.odb``, and judged
by ``make top-clock`` on ``4_cts.odb`` before repair. Placement parasitics, slow corner, func mode.
Every figure rests on an abstract of the tile and is an estimate.

Cloned gates with the stock tree
--------------------------------

``flow/common/clock_gates.tcl`` splits each gate into clones of at most 8 registers within
100 um, placed at the centre of their registers (58 gates, about 445 clones). With the stock tree
(``A``) the clones became macro sinks beside the tiles, and the tree builder balanced the macro
tree against the register tree with delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 512 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 594 sinks.
    [INFO CTS-0036]  inserted 556 delay buffers

The tile views give each clk pin an insertion of 1.66 ns, and every top register was held back
to the far tiles' pin arrival plus that figure. Without latency balancing (``B``,
``-no_insertion_delay``) the delay buffers went, but the tiles and the gates stayed on long
branches. With the tiles taken off the tree (``C``) the tile pins came early, but the balancer
still added 277 delay buffers against the gates.

Clock regions
-------------

``flow/sss_top/clock_prepare.tcl`` now splits the sinks on ``clk`` into regions of the floorplan
(the west region, each tile column in a north and a south half, the east region in four parts),
with a ``sg13g2_buf_16`` at the centre of each. The tree builder works inside the regions only
(``-clk_nets``, no latency balancing), and a gate clone drives its registers directly.
``flow/sss_top/clock_trunk.tcl`` puts the tile pins and the region buffers on the port's net and
buffers it. In ``E`` the shared trunk of ``repair_clock_nets`` reached the region buffers
between 0.32 and 2.00 ns, which set the skew. ``F`` adds buffers ahead of each early region up to
the mean arrival (two measured passes), ``G`` buffers the trunk every 700 um instead of 400, and
``J`` gives each region and tile pin a spoke of its own, buffered every 600 um along the bands::

    [INFO FLW-0052] pass 1 clock_region_c2s        232 registers, mean 1.073 ns, target 1.958 ns, 9 buffers added
    [INFO FLW-0053] 16 clock spokes from 2 root buffers

=========================  =============  ======  =======  ======  ======================  ======
Build                      Registers      Mean    Stream   Port    Tile clk pins 0 to 3    TREADY
                           min/max (ns)                    offset  (ns)                    (ns)
=========================  =============  ======  =======  ======  ======================  ======
budget                     max 4.6                1.5      0.5     1.2                     2.8
top_02                     2.94 / 6.38    3.95    4.54     1.00    2.98 2.64 3.01 2.76     5.00
A, clones, stock tree      4.11 / 6.51    5.24    6.51     1.27    3.27 3.35 3.08 3.30     6.38
B, no latency balancing    2.80 / 5.40    4.12    5.40     1.28    3.72 2.88 3.29 3.67     5.44
C, tiles off the tree      4.18 / 5.75    4.87    5.75     0.88    1.52 0.28 1.13 1.00     5.64
E, regions, shared trunk   0.95 / 2.90    2.02    2.32     1.05    1.99 0.51 1.36 0.87     2.53
F, regions balanced        1.85 / 2.86    2.30    2.33     0.36    1.95 0.49 1.34 0.85     2.78
G, trunk every 700 um      1.40 / 2.63    2.02    2.18     0.45    1.71 0.48 1.25 0.79     2.41
J, a spoke for each        1.48 / 2.40    1.96    2.12     0.40    1.51 0.65 1.21 0.96     2.41
=========================  =============  ======  =======  ======  ======================  ======

The regions are what brought the insertion from 6 ns to under 3 ns. The stream registers stay
above their 1.5 ns: they sit about 2.1 mm of trunk from the clk pin at the middle of the south
edge, and the buffered trunk takes 0.5 ns a millimetre at the slow corner with the flow's clock
wire estimate, before the region's own tree (0.3 ns) and the gate (0.15 to 0.28 ns). The north
tile pins miss by 0.3 to 0.5 ns for the same reason, and the spoke to them crosses the 1.1 mm
channel, which has no rows for a buffer. These figures use the flow's estimate for clock wires;
the routed figures below are better.

Routed top
----------

All three routed runs share the placement at density 0.40 (``top_03_floorplan.rst``) and the
routed tile's views (``build/tile_views/final_r1``, copied into each work area as ``views_b``).

- ``top_03d`` (``build/flow_top``) used the trunk of build ``G``.
- ``top_03f`` (``build/flow_top_e/run_f``) used the spokes of build ``J``. Its region, trunk and
  pad nets no longer share their names with their buffers: in 03d the SPEF reader took the nodes
  of 294 such nets for pins of the buffers (STA-1652) and left them without parasitics, so the
  routed figures of 03d are optimistic on the clock and are not used below.
- ``top_03g`` (``build/flow_top_e``) raises the buffers on the clock gate enables to
  ``sg13g2_buf_8`` before repair. Cloning hands each enable to all the clones of its gate, and
  ``repair_design`` drives that fanout with buffers of strength 1 and 2 across the gate's spread.
  The resizer leaves the gating checks at the clone pins alone, and in 03f they missed by 1.0 ns
  after routing::

      -1.003  g_strip[3].u_lane/u_gate_data/u_gate/GATE     u_ingest/beat_tlast$_DFF_P_/Q
           5    0.593    1.260    8.067 ^ fanout11613/X (sg13g2_buf_2)
           8    0.202    1.316    9.383 ^ fanout11610/X (sg13g2_buf_1)

In every run global routing had no overflow on its first pass, antenna repair cleared about 150
violations with some 210 to 236 diodes (0 left), and detailed routing ended with no violation.
The final stage wrote ``6_final.gds`` with the tile's GDS merged.

Func and shift mode on ``6_final.odb`` with ``6_final.spef``, one corner a session (slow for
setup, fast for hold); the stages before use estimated parasitics:

=============================  ===========  ===========  ===========  ==========  =====
Stage                          WNS (ns)     TNS (ns)     Hold (ns)    Overflow    DRC
=============================  ===========  ===========  ===========  ==========  =====
placement, repaired            -0.031       -0.031
03f clock tree, repaired       -0.227       -6.825
03f global route (estimated)   -0.650       -35.640                   0
03f final, func                -1.003       -10.914      +0.027                   0
03g clock tree, repaired       -0.272       -11.815
03g global route                                                      0
03g final, func                -0.316       -6.148       +0.016                   0
03g final, shift               +14.824      0            +0.016                   0
=============================  ===========  ===========  ===========  ==========  =====

Clock figures of the routed databases with their SPEF (``CLOCK_REPORT_SPEF``):

===================================  =====================  =====================  ========
Figure (ns)                          top_03f                top_03g                Limit
===================================  =====================  =====================  ========
top registers, min / mean / max      1.302 / 1.785 / 2.171  1.288 / 1.768 / 2.146  max 4.6
stream registers, latest             1.819                  1.836                  1.5
port registers, farthest from mean   0.472                  0.475                  0.5
tile clk pins, tiles 0 to 3          1.16 0.64 1.05 0.89    1.25 0.62 1.04 0.89    1.2
clk pin to s_axis_tready             2.313                  2.421                  2.8
===================================  =====================  =====================  ========

In 03g the worst func paths end again at the candidate list's entry gates, from the block units'
``block_pending`` (-0.316 ns), and the lane gates are clear. The stream registers stay 0.34 ns
over their budget, and tile 0's clk pin is 0.05 ns over in 03g. The ``tile_insertion_given``
line of the report also fails, because the routed tile's own insertion is 1.258 ns against its
1.2 ns; that figure is the tile's.

The flow's own static IR analysis, with its default feed points, gave 1.56% on VDD and 1.60% on
VSS in 03g (1.59% and 1.38% in 03f), against the 1.5% of the top. Sign-off's own figure has not
been taken. The best routed database is that of 03g, ``build/flow_top_e/results/ihp-sg13g2/
sss_top/base/6_final.odb`` with its GDS and SPEF beside it; 03f is kept in
``build/flow_top_e/run_f``.

.. image:: top_03_placed.png

Not run
-------

``signoff run`` was not run on the routed top, nor the kit's DRC deck, the stricter antenna deck
of the kit notes, the flat timing of both levels or the scan shift simulation.
