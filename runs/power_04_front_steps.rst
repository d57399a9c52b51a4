Run power_04: the mask front end stops after its last output
============================================================

Run half6 left the tile at 28.910 mW, and the top with four such tiles and release 2.2's own
power (run T1, below) at 147.74 mW, 7.7 mW over the goal. The breakdown of run power_01 gives
the reason that the clock levers reach so little: the gates on ``lane_advance`` are enabled in
97.4% of the cycles, because the top steps every cycle through the drain and the backward pass,
up to step 4,361 of a map. The mask front end (line buffer, hazard, row assembly, window file and
dilation, about 1,340 flops) takes its last input at step 2,047 and gives its last output, pair
15 of row 127 on ``dilated_mask``, in step ``SSS_DILATE_STEP + SSS_MAP_BEATS - 1`` (2,202).
Nothing reads it from step 2,203 to the end of the map, so half of its clocking served nothing.

The front end now advances only in steps up to 2,202: ``sss_tile_mask`` ANDs ``lane_advance``
with ``step_index <= LAST_STEP`` and gives that to its five units. Its registers keep their
values over the drain and the backward pass. The bench passed (lock, design, bench). It passed
as well with the last step one earlier, because the rows within 7 of the map's edge are hazards
whatever their values, so the bench cannot see the last few steps of the front end.

Run front (commit 8f2c9c9 with this change, tile levers of run power_02, 5 threads):

=========================  ==========  ========  ==========  =============
Tile run, strip 3          Tile (mW)   Clock     Sequential  Combinational
=========================  ==========  ========  ==========  =============
clean_16 (release 2.2)     30.880      12.523    13.645      4.712
half6                      28.910      12.239    11.578      5.093
front                      22.997      10.793    8.910       3.293
=========================  ==========  ========  ==========  =============

The change saves 5.91 mW a tile, 23.7 mW over the four. The clock network loses 1.45 mW because
the gate clones of the front end pass no edge in half of the cycles, the flops 2.67 mW, and the
logic 1.80 mW because the front end's datapath no longer toggles on the drain's data.

Run front also failed three of sign-off's items, all on the clock and the spare nets:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.017333 ns (at least 0), lane_advance to u_mask/u_row_assembly/u_step_gate/u_gate_clone23/GATE; 7 of 8854 endpoints miss
   fail slew/func/typ_1p20V_25C: 153.48 ps (at most 150), u_config/safety_low[40]$_DFF_P_/CLK; 12 of 3734 pins over
   fail slow_1p08V_125C: 2 of 31311 loaded nets have no or partial parasitics (unrouted or open?): spare_16_lo, spare_08_lo

- The clock slew: release 2.2 had 147.7 ps at the worst flop. With ``sg13g2_buf_8`` leaves the
  clones see a slower input edge and pass a slower one on. The tree goes back to
  ``sg13g2_buf_16`` alone, which gives up about 1.8 mW a tile (run power_02's screening).
- The setup miss: the post-route ECO repaired setup at a margin of 0 and the last route took
  0.02 ns back. It now repairs with a 0.05 ns margin.
- The spare tie nets: see below.

Spare tie-low nets
------------------

Every tile built in this series gives one or two spare tie-low nets with a pin isolated in the
extracted network. In ``spare_04_lo`` of run half6 the input of ``spare_04_inv_a`` forms an
island with one node, although the route joins it to the rest of the net by Metal2 and the
routing check finds no open. Run noeco routed half6's global route again at 3 threads without
the post-route ECO, and sign-off's parasitics check failed on the same net, so the detailed
router's first result already has it, not the ECO. Release 2.2's tile, routed at 8 threads,
has none. The cause is not found. Run fin routes at 7 threads.

Run fin
-------

Run fin rebuilt the tile at 7 threads from commit c549482 with the tree back to
``sg13g2_buf_16`` alone and the post-route ECO's setup margin of 0.05 ns, and ran the tile's
whole sign-off (``signoff run signoff/sss_tile.toml``). 26 checks passed, DRC, LVS, equivalence,
gate-level bench, coverage, mutants, IR drop and goals among them:

.. code-block:: text

   PASS  slack        ...   setup_slack_ns=0.028  hold_slack_ns=0.079
   FAIL  parasitics   0 of 3 items passed: 2 of 31312 loaded nets have no or partial parasitics (unrouted or open?): spare_09_lo, spare_06_lo
   FAIL  clocks       8 of 10 items passed: slew/func/typ_1p20V_25C: 152.42 ps (at most 150), u_config/safety_low[40]$_DFF_P_/CLK; 6 of 3734 pins over
   FAIL  record       power_mw: 25.054, recorded as 30.809; cell_area_um2 5.1651e+05; synth_cells 23808

=====================  ==========  ========  ==========  =============  =========  ======
Tile run, strip 3      Tile (mW)   Clock     Sequential  Combinational  Setup      Hold
=====================  ==========  ========  ==========  =============  =========  ======
clean_16 (release 2.2) 30.880      12.523    13.645      4.712          +0.149     +0.080
front                  22.997      10.793    8.910       3.293          -0.017     +0.066
fin                    25.054      12.851    8.912       3.290          +0.028     +0.079
=====================  ==========  ========  ==========  =============  =========  ======

The margin closed setup. The ``sg13g2_buf_16`` tree costs 2.06 mW against run front's
``sg13g2_buf_8`` tree, but did not clear the clock slew: the worst pin is again
``u_config/safety_low[40]`` behind a clone of ``u_config``'s word gate, at 152.4 ps, so the slew
follows the clone's own load, not the leaf buffers. Release 2.2's tile had 147.7 ps at its worst
pin. The record items fail because ``runs/signoff.csv`` holds release 2.2's figures until a
release run records release 3.0's. The spare tie nets failed again at 7 threads.

Not done in this series: a clone split for slew in the tile's post-route ECO, as the top's ECO
has, which would take the six pins under 150 ps with ``sg13g2_buf_8`` leaves back; and a cause
for the spare tie nets' extraction.

After run fin the tree went back to ``sg13g2_buf_8`` below the root, since the slew follows the
clone and the ``sg13g2_buf_16`` tree only cost power. Both faults stand in ``signoff/pending``.

Run split
---------

Run split (commit 7e89ad7 with the ECO's clone split, ``sg13g2_buf_8`` tree, 8 threads) gave
each gate clone over 0.2 ns of slew at the slow corner a twin in the post-route ECO, as the top's
ECO does, and split the leaf buffers that went over 8 loads: 96 drivers. ``signoff run --only
power,clocks,slack,electrical,parasitics,routing``:

.. code-block:: text

   FAIL  slack        setup/func/slow_1p08V_125C: -0.15511 ns, lane_advance to u_row_store/u_shift_gate/u_gate_clone30/GATE; 43 of 8904 endpoints miss
   PASS  electrical   19 of 19 items passed
   PASS  clocks       10 of 11 items (the clock slew passes; the eleventh item asks to remove the pending row)
   PASS  routing      6 of 6 items passed
   PASS  power        power_mw=23.85
   OPEN  parasitics   (the spare tie-low nets, pending)

The split clears the clock slew for 0.85 mW against run front (23.85 against 22.997 mW), but each
twin is one more load on its enable net, and ``lane_advance``'s enables, which already carry the
front end's step limit, lose 0.155 ns. The split stays, and the setup miss replaces the slew in
``signoff/pending``. Taking the step limit off ``lane_advance``'s path (design review row 30) is
the next change.

.. figure:: power_04_split_tile.png

   Run split's routed tile by module (``make tile-picture TILE_STAGE=6_final``, scaled to 500
   pixels), with the spare groups as small green squares.
