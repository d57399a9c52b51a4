Run clean_15: release run of release 2.1
========================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit f1e8187 with an empty build
folder and the Makefile's defaults (8 threads), 113 minutes, exit status 0. The commit carried
two changes from run clean_14: flat timing leaves out unannotated drivers with no load (the spare
gates' open outputs), and the top's ECO pads the ``s_axis_tready`` register's clock for the
port's hold (trial 15).

.. code-block:: text

   SIGNOFF PASS sss_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sss_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   [INFO FLW-0097] u_ingest/s_axis_tready$_DFF_P_: hold -0.080 ns at the fast corner, pin 1.911 ns
     from clk at the slow corner, 5 pads wanted, room for 4
   [WARNING FLW-0092] trunk_1_5: room for 1 of 5 pads below its limit
   XCHECK PASS
   spare_cells_left_out 384 (5530.3 um2)
   window_file_share_pct 26.96
   SCAN SHIFT PASS: 2 chains, 3718 flops, lengths 1859 to 1859
   SCAN SHIFT PASS: 8 chains, 17575 flops, lengths 2196 to 2197
   tile_insertion_max_ns                  1.338   limit <= 1.400
   clock_report: PASS
   stream_insertion_max_ns                1.446   limit <= 1.500
   port_register_offset_max_ns            0.428   limit <= 0.500
   tready_clock_to_port_ns                2.049   limit <= 2.500
   clock_report: PASS
   flat_timing: 2259 unannotated drivers with no load left out in func at slow
   func   slow  setup  worst slack    0.214 ns  met
   func   fast  hold   worst slack    0.055 ns  met
   flat_timing: PASS
   spare_list: sss_tile_spares.txt, 0 failed
   spare_list: sss_top_spares.txt, 0 failed
   PASS view accuracy: no check arc optimistic by more than 0.001 ns, clock to output within 0.010 ns, at sss_tile sss_top, slow, typical and fast

``signoff run -j 4 signoff/LEVEL.toml --release --out build/signoff-release/LEVEL`` then passed
on both levels:

.. code-block:: text

   SIGNOFF PASS sss_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS sss_top: 31 passed; not applicable: frozen, rebuilt, faults

The flat timing check left out 1,944 open spare gate outputs and 315 dummy loads of the tree in
each session. Run again on the same build with the top's SPEF given as the tile's, so that the
tile nets stay bare, it failed as it must (155,161 unannotated drivers in func at slow and at
fast, exit 1), and ``make flat-timing-fails`` passed (a wrong tile count and tighter tile budgets
rejected). ``make handoff-check-fails`` on the same build rejected the spare list with a line
removed and with a master changed, as it must.

The spare items of the floorplan check passed on both final databases: every group complete,
the spare gates tied, open and dont_touch, the flops and gates on their rule, and every placed
cell within 150 um of a group (worst 128.1 um in the tile, 137.2 um at the top). The check stops
on a routed database at its wire-layer item, so it ran from a copy of the script without that
item, outside the repository.

Repeatability: the tile's ``6_final.def`` and ``6_final.v`` equal clean_14's, byte for byte, and
the top's ``6_final.def`` equals trial 15's, which routed clean_14's global route with the same
commit at the same thread count.

Figures
-------

=======================================  ===================  ===================
Figure                                   clean_13 (2.0)       clean_15 (2.1)
=======================================  ===================  ===================
tile setup / hold                        +0.054 / +0.081 ns   +0.149 / +0.080 ns
tile IR drop, power (typical)            0.101%, 30.48 mW     0.099%, 30.81 mW
tile clock pin slew (typical)            143.1 ps             147.7 ps
tile placed cells, spares included       29,284               29,671
top setup / hold                         +0.119 / +0.064 ns   +0.214 / +0.055 ns
top IR drop, block power (typical)       0.387%, 153.02 mW    0.227%, 155.64 mW
top clock pin slew (typical)             124.3 ps             124.6 ps
top placed cells, spares included        26,982               28,099
port window, sign-off / clock report     0.423 / 0.399 ns     0.407 / 0.428 ns
stream registers, clock report           1.402 ns             1.446 ns
clk pin to ``s_axis_tready``             2.064 ns             2.049 ns
window file share                        26.85%               26.96%
scan chains                              2 x 1,847; 8 x       2 x 1,859; 8 x
                                         2,176 to 2,177       2,196 to 2,197
=======================================  ===================  ===================

The spare cells take 0.239 mW in each tile and 0.651 mW in the top's own cells, 1.61 mW of the
block's 155.64 mW at the typical corner (sign-off's ``power/instances.tsv``, instances
``spare_*``).

The three worst paths
---------------------

Distinct endpoints, setup in func mode at the slow corner and hold in func mode at the fast
corner, from sign-off's reports:

.. code-block:: text

   sss_tile setup  +0.149 ns  lane_advance -> u_row_store/u_shift_gate/u_gate_clone56
                   +0.152 ns  lane_advance -> u_row_store/u_shift_gate/u_gate_clone55
                   +0.153 ns  lane_advance -> u_row_store/u_shift_gate/u_gate_clone54
   sss_tile hold   +0.080 ns  u_mask/u_window_file/row[12].bits[33] -> row[12].bits[45] (scan data)
                   +0.084 ns  u_mask/u_window_file/row[0].bits[26] -> row[0].bits[22] (scan data)
                   +0.085 ns  u_mask/u_hazard/terms_east[31] -> u_mask/u_hazard/terms_new[17]
   sss_top setup   +0.214 ns  u_selector/phase_count[0] -> u_selector/g_lane[2].u_charge/row_distance[6]
                   +0.231 ns  u_selector/phase_count[0] -> u_selector/g_lane[2].u_charge/row_distance[4]
                   +0.274 ns  u_ingest/state[1] -> g_strip[1].u_lane/lane_data[8]
   sss_top hold    +0.055 ns  u_ingest/s_axis_tready -> s_axis_tready
                   +0.149 ns  u_selector/g_block[1].u_block/pair_row[5] -> g_block[0].best_row[5]
                   +0.150 ns  u_output/error -> u_output/row[3]

The top's hold at ``s_axis_tready`` went from +0.010 ns in clean_14 to +0.055 ns with the one
clock pad that the stream limit allowed. It stays below release 2.0's +0.064 ns, and it remains
the top's worst hold path by 0.09 ns.

Not run here: a metal-only fix on these databases, and the kit's stricter antenna deck of the
closing notes.
