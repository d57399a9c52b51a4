Run power_06: the front end's own gate, the wire order repair and the ECO's closing rounds
=========================================================================================

Run split (runs/power_04_front_steps.rst) left the tile with two open items: setup -0.155 ns on
``lane_advance``'s gate enables, which carried the front end's step limit as one more AND, and
one or two spare tie-low nets with a pin isolated in sign-off's extraction. This series closed
both on a tile built from synthesis on at 8 threads in ``/var/cache/p30/r30``.

Front end gate (design review row 30)
-------------------------------------

``sss_tile_mask`` gates the front end's clock once, in ``u_front_gate``, with the enable
``step_index <= LAST_STEP`` from the step counter's registers, and its five units take
``front_clk`` with ``lane_advance`` as it comes, one AND to each unit gate's enable. The unit
mask bench passed (``tests/unit/mask/run.sh 1 4``: 28,792 hazard pairs and 28,260 mask pairs,
no error). ``flow/common/clock_gates.tcl`` splits the gate that clocks gates last, so that its
parts hold the clones of the unit gates: 84 gates, 1,756 clones (run split: 83 gates, 1,351
clones). The spare groups take the clock port's net for their gate, since the front end's gates
now outnumber those on the port's net.

Run r30 (commit 2ea7781, 8 threads): ``lane_advance`` no longer appears among the failing
paths, and the clock slew passes. Sign-off failed setup at -0.117 ns on 21 endpoints, from
``lane_config_valid`` through a delay cell, a ``sg13g2_nor2_1`` and three ``sg13g2_buf_1``
fanout buffers to ``u_config``'s gate clone enables. The post-route ECO had repaired setup to
+0.024 ns before its last route and read -0.139 ns after it. The input's budget counts from
the tile's mean clock arrival, which the front end's second gate moved later: the reference
register clocks at 1.574 ns in run r30 against 1.407 ns in run split at the slow corner.

Wire order
----------

Run split's two split nets were reproduced without sign-off: odb's ``orderWires``, which the
extractor runs first, left ``spare_16_lo`` and ``spare_08_lo`` in two trees each, and the same
paths written again in reversed order gave one tree. The island of ``spare_16_lo`` was the
Metal2 piece joining ``spare_16_inv_a/A`` and ``spare_16_inv_b/A``, which meets the rest of the
net only at the end of another path. ``flow/common/wire_order.py`` now does this for every net
that ``orderWires`` splits, before the final stage (doc/flow.rst). On run split's routed tile it
repaired both nets with the reversed order, and an OpenRCX extraction of the result with
sign-off's rules and cut resistances left no net with an island (two before). Run r30's tile
had no split net (report ``5_4_wire_order.txt``: 0 nets), and sign-off's parasitics check passed
on it.

Closing rounds (run r30b)
-------------------------

The tile's ECO now repeats its repairs at most twice while the extraction reads a setup or hold
miss, with a setup margin of 0.1 ns (``SSS_ECO_SETUP_MARGIN``). Run r30b (commit 505607c) ran the
route step again from run r30's global route at 8 threads:

.. code-block:: text

   [INFO FLW-0152] closing round 1: -0.115 ns setup, 0.048 ns hold (func), 0.048 ns hold (shift)
   [INFO FLW-0152] closing round 2: 0.103 ns setup, 0.060 ns hold (func), 0.060 ns hold (shift)

Whole sign-off of run r30b's tile (``signoff run -j 7 signoff/sss_tile.toml``, in a work area
with no locked files, so ``lock`` read not applicable): 27 checks passed, among them DRC, LVS,
equivalence, gate-level simulation, coverage, mutants, parasitics, clocks and IR drop. Only
``record`` failed, since the recorded figures are release 2.2's:

.. code-block:: text

   figures: synth_cells=23808 cell_area_um2=5.3179e+05 wire_length_um=1.4727e+06 power_mw=23.19
            setup_slack_ns=0.10331 hold_slack_ns=0.059768 timed_endpoints=19146
   SIGNOFF FAIL sss_tile (not signed off): 27 passed; failed: record

=========================  ==========  ========  ==========  =============  =========  ======
Tile run, strip 3          Tile (mW)   Clock     Sequential  Combinational  Setup      Hold
=========================  ==========  ========  ==========  =============  =========  ======
front                      22.997      10.793    8.910       3.293          -0.017     +0.066
split                      23.850      n/a       n/a         n/a            -0.155     +0.009
r30b                       23.190      10.871    8.904       3.416          +0.103     +0.060
=========================  ==========  ========  ==========  =============  =========  ======

The front end's gate and its 454 clones take 2.12 mW in run r30 (sign-off's instance powers),
and the tree buffers 4.34 mW against 6.42 mW in run split, where the front end's unit gate
clones hung on the tree itself.

Tile clock
----------

``make tile-clock`` on run r30b's tile read 1.071 to 1.735 ns of insertion against the 1.4 ns
allocation of release 1.1 (run split's tile, with sign-off's SPEF, read up to 1.599 ns). The
front end's registers clock one gate later, 0.19 ns at the slow corner (``u_front_gate`` clone to
slot gate in run r30's setup report). The allocation is now 1.8 ns (doc/flow.rst, section Tile
constraints).
