Top 06: tile views with the tile's clock, and an ECO that reads sign-off's corners
===================================================================================

Runs top_05a, top_05b and the ECO test on the routed top_05a, between the sign-off of top_04 and
the clean ``make signoff`` run. Each had the tile views of tile_06 run 4 (``build/tile_views/r4``),
written by ``scripts/write_views.tcl``.

The tile views of top_04
------------------------

top_04 missed hold in shift mode by 0.230 ns at the selector's block input registers, where flat
timing was met. The tile's Liberty views under the top gave ``clk`` to ``score_high[6]`` as
0.215 ns at the fast corner. The same arc written from the routed tile with its clock propagated
is 0.695 ns (0.678 ns without the port's driving cell)::

    sss_tile_fast.lib (top_04):                 values("0.21454,0.25711,0.28494,...
    write_views.tcl, 6_final with SPEF:         values("0.67757,0.72018,0.74801,...

The views had been written from the tile's global placement, with ideal clocks, by CI's
``make tile-abstract TILE_ABSTRACT_SOURCE=3_3_place_gp``. The build link was committed, so every
clone, CI's too, shared one build folder, and CI's placement-stage views overwrote those of the
routed tile. The link is no longer tracked, and the views now come from
``scripts/write_views.tcl``: one corner a session, the tree propagated, no driving cell on ``clk``.
With the views of top_04 the top timed tile outputs about 1 ns early at the slow corner, which
made setup into the top optimistic and hold pessimistic.

top_05a: true views, first extraction-based ECO
------------------------------------------------

With the tile's clock in its views, the flow-mode timing at global route put ``rst_n`` into the
tiles' ``rst_n`` at -0.93 ns. The path exists only in test mode, through the tiles' reset bypass,
so the flow mode now gives it the same three cycles as ``scan_en`` and ``test_mode`` (sign-off's
func mode has no such path, and shift times it at 40 ns). Extracted after routing, the worst path
was -0.819 ns, ``block_pending`` of a block unit into the enables of the candidate list's first
entry::

     1    0.42    2.05    1.46    4.62 v u_selector/_1607_/Y (sg13g2_nand2_2)
     1    0.09    1.04    1.74    6.35 ^ u_selector/_1608_/Y (sg13g2_nand3b_1)

``_1607_`` stood in the band above tile 3 (y = 1,478 um) and ``_1608_`` in the band below it
(y = 306 um). The net crossed the tile, and detailed routing made it twice its estimate (0.417 pF
extracted against 0.203 pF from placement). Over the 501 signal nets longer than 1 mm the
extraction was 1.2 times the estimate, 1.07 times for nets of 300 to 600 um. The selector outside
its block units is now held in a region east of the tile row, and the top's repair keeps 20% of
slew and capacitance in hand.

The ECO of top_05a read the extraction but repaired against wire-load models for every net it
touched (EST-0027), and reported +0.101 ns after resizing 12 cells whose nets had lost their
parasitics. The ECO now estimates from placement before it reads the extraction, so that changed
nets keep an estimate and every other net its extraction.

top_05b: east region and margins
--------------------------------

Extracted after routing, before the ECO: setup +0.117 ns, hold -0.008 ns (flow's extraction). The
ECO then stopped::

    [INFO FLW-0060] 152 clock drivers split for fanout or slew
    [ERROR EST-0104] inconsistent parasitics state

The drivers are now split before the extraction. Routed again with that ECO, the flow read setup
+0.021 ns and hold -0.018 ns. ``signoff run --only slack,electrical,clocks,antenna`` on the same
database read setup -0.498 ns (375 endpoints), hold +0.006 ns, clocks and antennas passing, and
slew up to 3.25 ns on five selector pins. The same layout timed with sign-off's slow SPEF instead
of the flow's gave -0.498 ns, and the two SPEF files differ only in their units::

    6_final.spef (flow):                *C_UNIT 1 PF
    parasitics/slow_1p08V_125C.spef:    *C_UNIT 1.12 PF
    parasitics/fast_1p32V_m40C.spef:    *C_UNIT 0.88 PF

Sign-off times the slow corner at maximum and the fast one at minimum RC, 12% of capacitance from
nominal, and the flow had judged everything at nominal. The ECO now reads a scaled copy of its
extraction for each corner, and repair after the tree and at global route works to a 0.3 ns
setup margin. Run on the routed top_05a, the corrected ECO read -1.451 ns where the nominal
extraction had read -0.819 ns.

The second ECO round also read hold -0.018 ns after the first round's routing, and repaired only
slew and capacitance. It now repairs hold in both modes and recovers setup as well.

==========================  ================  ================  =================
Figure                      top_05a           top_05b           top_05b sign-off
==========================  ================  ================  =================
setup before ECO (flow)     -0.690            +0.117            n/a
setup after ECO             -0.819 (flow)     +0.021 (flow)     -0.498
hold after ECO              +0.060 (flow)     -0.018 (flow)     +0.006
clock drivers split         156               147               n/a
antenna nets                n/a               0                 0
==========================  ================  ================  =================

The sign-off column is a partial run (``--only``) on the tile views of run 4; DRC, LVS and the
rest were not run on top_05b.
