ECO 2 measurement: the released databases timed with Liberty 0.1.4
====================================================================

Before any repair we timed the routed databases of run clean_05 with the kit's standard-cell
Liberty, revision 0.1.4, in place of the flow platform's 0.1.3. The tile is release 1.1's routed
tile, and the top is release 1.2's routed top (ECO 1). The top read the tile through views written
again from the same tile database with 0.1.4, one corner a session (``scripts/write_views.tcl``
with ``SSS_CELL_LIBERTY=kit``). Both levels were timed by sign-off with ECO 2's configurations
pointed at the release databases:

.. code-block:: text

   signoff run -j 4 signoff/sss_tile_eco2.toml --only timing \
     -D eco=build/orfs/results/ihp-sg13g2/sss_tile/base --out build/measure/sss_tile
   signoff run -j 4 signoff/sss_top_eco2.toml --only timing \
     -D tile=build/measure/tile_views -D eco=build/eco1/results --out build/measure/sss_top

Misses by class
---------------

Worst figures over both modes and the three corners, in ns unless marked. Release figures are
those of clean_05's sign-off with 0.1.3.

==================== ============ ============ ============ ============
Class                Tile, 0.1.3  Tile, 0.1.4  Top, 0.1.3   Top, 0.1.4
==================== ============ ============ ============ ============
Setup                +0.046       -0.024       +0.189       -0.099
Setup misses         0            8 (TNS       0            10 (TNS
                                  -0.140)                   -0.485)
Hold                 +0.068       +0.034       +0.150       +0.076
Slew, cap, fanout    0            0            0            0
Clock pin slew (ps)  under 150    152.49,      under 150    131.3
                                  6 pins over
==================== ============ ============ ============ ============

Every other item of the timing group passed at both levels: recovery and removal, port skew,
pulse width, the SDC and the exceptions. The slow corner binds setup and the fast corner binds
hold, as with 0.1.3.

Worst paths
-----------

From ``scripts/worst_paths.py`` on the two output folders, with the three largest stage delays
of each data path.

.. code-block:: text

   sss_tile setup
     -0.024 ns  func slow_1p08V_125C  lane_config_index[0] -> u_config/u_word0_gate/u_gate_clone25
         0.841 ns  hold11517/X (sg13g2_dlygate4sd3_1)
         0.716 ns  u_config/hold11518/X (sg13g2_dlygate4sd3_1)
         0.687 ns  hold11788/X (sg13g2_dlygate4sd3_1)
   sss_tile hold
     +0.034 ns  func fast_1p32V_m40C  lane_advance -> u_backward/u_step_gate/u_gate_clone15
   sss_top setup
     -0.099 ns  func slow_1p08V_125C  u_selector/insert_entry[0]$_DFFE_PP_ -> u_selector/u_list/g_entry[5].u_gate_entry/u_gate_twin1
         1.319 ns  u_selector/u_list/_5829_/Y (sg13g2_nand3_1)
         0.962 ns  u_selector/insert_entry[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
         0.792 ns  u_selector/u_list/fanout11845/X (sg13g2_buf_1)
   sss_top hold
     +0.076 ns  func fast_1p32V_m40C  u_selector/u_list/g_entry[0].held[17]$_DFF_P_ -> u_selector/u_list/g_entry[0].held[20]$_DFF_P_

The tile's eight setup misses all start at the input ``lane_config_index[0]``, which passes three
delay cells of the flow's input hold repair on its way to the enables of the configuration word's
clock gate clones. The top's ten misses are the candidate list's clock gate enables behind one
insert register, whose path has a single-drive NAND3 with 1.3 ns of delay. The clock slew misses
are the six registers of one gate clone, ``u_mask/u_line_buffer/u_west_gate/u_gate_clone7``, which
reads 152.4 ps at the typical corner and 0.242 ns at the slow one with 0.1.4. The next two clones
read 149.0 and 145.6 ps. The kit has no stronger scan clock gate than ``sg13g2_slgcp_1``.

Decision
--------

Both levels can be closed on their routed databases. Every setup miss is a short list of
endpoints behind a few undersized cells, so sizing in place is tried first, and the clock slew
needs a twin of the three slowest gate clones, each taking half its registers, since no larger
gate exists. The tile is therefore repaired as ECO 2 on release 1.1's routed tile, not rebuilt.
The top's hold margin of 0.076 ns leaves room for what sizing costs it.

Not checked here: layout, decks and function, which the measurement left out (``--only timing``).
