Tile 07: input hold budget from the built trees, and the ECO on extracted parasitics
======================================================================================

Tile runs 5 and 6 follow tile_06 with two changes of cause, one each.

Run 5: the input hold budget
----------------------------

Flat timing of top_04 with tile_06 run 3 gave at least 0.80 ns of hold slack through every tile
input at the fast corner, while the tile's own sign-off missed hold by 0.093 ns at 87 gate enables
behind ``lane_advance``. The tile's minimum input delay of -1.0 ns had taken the slow corner's step
for the fast corner, and the hold buffers it asked for at the inputs were about 0.5 ns longer than
the built trees need. The budget is now -0.5 ns (Tile flow and constraints, section Tile
constraints). The flow and its ECO were otherwise those of run 4 (ECO hold margin 0.18 ns on
global-route parasitics). ``signoff run -j 4 signoff/sss_tile.toml`` on the routed and streamed
tile::

    FAIL  antenna      0 of 1 items passed
          fail nets: 3 nets break an antenna rule: net3670 on Metal2 at hold11522/A (ratio 284.10,
          at most 200.00), west_in[7] on Metal3 at hold11825/A (ratio 258.54, at most 200.00), ...
    FAIL  slack        41 of 43 items passed
          fail setup/func/slow_1p08V_125C: -0.19047 ns (at least 0), lane_config_index[1] to
          u_config/u_word0_gate/u_gate_clone25/GATE; 16 of 8533 endpoints miss
          fail pending/hold/*: nothing fails under the pending row sss_tile:slack:hold/*: remove the row
    SIGNOFF FAIL sss_tile (not signed off): 26 passed; failed: antenna, slack, record

Hold is met at every corner and mode (+0.067 ns at the fast corner). The setup miss is the price
of the ECO's margin: three ``sg13g2_dlygate4sd3_1`` (0.72, 0.78 and 0.69 ns) stand on the path from
``lane_config_index[1]`` to the enables of the configuration word's gate clones, two from the
tree stage and one from the ECO. The antenna misses are on nets that the ECO's hold buffers
lengthened at the west inputs, after the ECO's single round of antenna repair.

Run 6: the ECO on extracted parasitics
--------------------------------------

The ECO (``flow/common/eco_hold.tcl`` with ``eco_common.tcl``) now extracts the routed tile with
OpenRCX and the kit's rules, repairs hold to 0.08 ns in func and in shift, sizes the gate enables,
recovers setup, routes the changed nets, and repeats antenna repair and routing up to three times.
A second round extracts again, repairs slew, capacitance and fanout, and routes once more. Run 6
reran only the routing stage of run 5 (same global route)::

    worst slack max 0.332
    worst slack min -0.026
    [INFO RSZ-0046] Found 68 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12 hold buffers.
    [INFO RSZ-0033] No hold violations found.        (shift)
    [INFO RSZ-0098] No setup violations found
    worst slack max 0.264                            (second round, extracted)
    worst slack min 0.056
    [INFO RSZ-0035] Found 2 fanout violations.
    [INFO ANT-0002] Found 0 net violations.

==============================  ==================  ========================
Figure                          run 5               run 6
==============================  ==================  ========================
ECO hold buffers                50                  12
setup, slow corner              -0.190 (sign-off)   +0.263 (flow, extracted)
hold, fast corner               +0.067 (sign-off)   +0.056 (flow, extracted)
antenna nets                    3 (sign-off)        0 (router's check)
==============================  ==================  ========================

Run 6 was not signed off on its own. The clean ``make signoff`` run builds the tile again from
the checkout with the same flow and signs it off.
