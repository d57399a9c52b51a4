Top 04: ECO on the routed top and the first whole sign-off run
==============================================================

A first ``signoff run`` of the routed top of ``top_03g`` (``build/signoff/sss_top_early``, tile of
``tile_06`` run 2 as its macro view) found what the flow's own reports had not:

::

    FAIL  slack        setup/func/slow_1p08V_125C: -0.69422 ns, u_selector/g_lane[0].u_charge/
                       write_group[0]$_DFF_P_/Q to u_selector/u_list/g_entry[8].held[16]$_DFF_P_/D;
                       176 of 6644 endpoints miss
    FAIL  electrical   slew and capacitance on 10 to 14 selector and lane pins, fanout 16 on four
                       clock region buffers (clkbuf_1_0_0_clock_region_c3s_clk)
    FAIL  clocks       slew/func/typ_1p20V_25C: 209.68 ps (at most 150), 811 of 2608 clock pins over
    FAIL  lvs          gds/macros: the tile's GDS in the top differs from the tile's own
    FAIL  structure    28 constant outputs (the record's unused bits)
    ERROR equiv, rtl   [[inserted]] ports named the tiles' scan inputs, which are no top ports

The flow measured -0.316 ns with its own extraction, sign-off -0.694 ns. The gate clones of the
top drive up to 8 registers within 100 um, and at the typical corner their edges reach 210 ps.

Fixes
-----

- ``flow/sss_top/eco.tcl`` runs after detailed routing (``POST_DETAIL_ROUTE_TCL``). It splits
  every clock buffer or gate clone with more than 8 loads, or with an edge over 0.2 ns at the
  slow corner, into two by location (126 split), repairs slew, capacitance and fanout, repairs
  setup to a margin of 0.4 ns (``SSS_ECO_SETUP_MARGIN``) and hold, and routes the changed nets
  again. It works on placement parasitics, because the estimate from global routes rejects the
  nets that the split adds (EST-0104).
- The sign-off configuration lists the record's zero bits under ``[[allow]]`` and holds the
  tiles' scan inputs at 0 in the equivalence (with ``scan_en`` at 0 they reach no register).
- The top's GDS is merged with the tile of ``tile_06`` run 3, which is the tile's sign-off run.

The ECO on the routed database of top_03g (``build/flow_top``)::

    worst slack max -0.021            (before, func, placement parasitics)
    [INFO FLW-0060] 126 clock drivers split for fanout or slew
    [INFO RSZ-0038] Inserted 64 buffers in 40 nets.
    [INFO RSZ-0051] Resized 78 instances: 78 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 18 hold buffers.
    worst slack max 0.399             (after)
    [INFO DRT-0199]   Number of violations = 0.

Clock report on the final database with its SPEF (``make top-clock``), against top_03g:

=================================  ==========  ==========  ========
Figure                             top_03g     top_04      Limit
=================================  ==========  ==========  ========
registers, min / max (ns)          1.29/2.15   1.29/2.00   4.6
stream port registers (ns)         1.836       1.741       1.5
port registers from the mean (ns)  0.475       0.425       0.5
tile clk pins, worst (ns)          1.246       1.245       1.2
clk pin to s_axis_tready (ns)      2.421       3.070       2.8
=================================  ==========  ==========  ========

The ECO's hold repair put a ``sg13g2_dlygate4sd3_1`` (0.92 ns) between the ``s_axis_tready``
register and its port, which the 2.8 ns bound from the clk pin cannot afford. The ECO must leave
that port's path alone.

Sign-off run
------------

``signoff run -j 4 signoff/sss_top.toml --record --out build/signoff/sss_top`` on the ECO'd top
(``build/flow_top``), with the tile of ``tile_06`` run 3 as its macro::

    PASS  lock, design, size, structure, equiv, crossings, bench, placement, parasitics, corners,
          power, routing, grid, clocks, exceptions, constrained, sdc, coverage, lvs, ir, macros,
          gatesim, rtl, drc, mutants, goals
    FAIL  antenna      net12389 on Metal2 at u_selector/g_lane[3].u_charge/_1550_/B (ratio 349.80,
                       at most 200.00)
    FAIL  electrical   fanout 12 at clkbuf_2_0__f_clock_region_c0n_clk (17 pins over 8); slew
                       2.715 ns at u_selector/_1538_/B; capacitance 425.6 fF at u_selector/place10527/X
    FAIL  slack        setup/func/slow_1p08V_125C: -0.56183 ns, 66 of 6762 endpoints miss;
                       hold/shift/fast_1p32V_m40C: -0.23017 ns, g_strip[1].u_tile/score_low[7] to
                       u_selector/g_block[1].u_block/input_low[7]$_DFF_P_/D, 90 endpoints
    OPEN  levels       the tile's run is OPEN (its hold)
    SIGNOFF FAIL sss_top (not signed off): 26 passed; failed: antenna, slack, electrical; open: levels

Against the first run: setup went from -0.694 to -0.562 ns (176 to 66 endpoints), the clock pin
slews now pass (``clocks`` 10 of 10), and DRC, LVS, gate-level runs and mutants pass. The split of
a clock driver puts its twin on the parent's net, so 17 parents now drive 9 to 12 loads. The
shift hold miss is not seen in the flat timing of both levels (``make flat-timing``: shift hold
+0.023 ns), because the tile's views count the ``clk`` port's driver model into their arcs. The
flat run gives func setup -0.702 ns and a func removal miss of -0.016 ns at ``u_phase``.

Not done
--------

An ECO with the split repeated up the tree, the ``s_axis_tready`` path kept out of hold repair,
hold repair in shift mode as well and repeated antenna repair was tried on the same routed
database (``build/flow_top_v3``). It stopped on a script error (``get_nets -of_objects`` of a port)
after detailed routing and was not run again. Its script changes were not kept.

Layout
------

The final database, cells coloured by module, with the fill cells that the finishing step adds
(``make top-picture TOP_STAGE=6_final``, reduced to 1,000 pixels and 64 colours with ImageMagick
``convert``):

.. image:: top_04_final.png
