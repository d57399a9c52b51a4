ECO 2 on the release databases
==============================

ECO 2 ran on the routed databases of run clean_05: ``make eco2-tile`` on release 1.1's tile,
``make eco2-tile-abstract``, then ``make eco2-top`` on release 1.2's top, at 8 threads. The
tile's stage ran at commit 43a29c0 and the top's at ffa2434, whose ECO scripts are those of
528756e; the tile's views were written in the hand-off form that 528756e writes, and a later
rebuild (run clean_06) gave the same tile netlist, LEF and Liberty byte for byte. Both levels were then signed off (``signoff run --record``, tile at 4
and top at 6 threads) and checked with ``make eco2-checks``.

First attempts on the tile
--------------------------

The first two tile runs kept the tile flow's hold margin of 0.08 ns. Their own timing read the
release's hold at 0.034 ns, so hold repair put a delay cell of 0.84 ns on ``lane_advance`` ahead
of its fanout, where it also feeds the window file's clock gates, and the first round's routing
read setup at -0.672 ns::

    [INFO FLW-0520] before round 2: -0.672 ns setup, 0.071 ns hold (func), 0.071 ns hold (shift)
    Startpoint: lane_advance (input port clocked by clk)
    Endpoint: u_mask/u_window_file/row[7].u_row_gate/u_gate_clone9
       0.040    0.270    0.836    5.691 ^ hold11797/X (sg13g2_dlygate4sd3_1)
                                 -0.672   slack (VIOLATED)

The second round sized that back to +0.024 ns with seven cells, but the ECO had grown for nothing.
The ECO's own timing equals sign-off's (run eco2_00), so the hold margin went down to 0.02 ns,
and no hold repair was needed. The first run also split the three slow gate clones without
looking at their parents, so that three leaf clock buffers were left with nine loads, over the
kit's fanout of 8. The stage now splits such a parent in turn.

The first run used the flow's extraction as the release ECOs do, which reads the tile's setup
20 ps better than sign-off. It was stopped, and every later run used ``eco2_extract``.

What the ECO did
----------------

From ``eco2_cells.txt`` and the stage's log:

.. code-block:: text

   tile  [INFO FLW-0521] u_mask/u_line_buffer/u_west_gate/u_gate_clone7 drives its clock at 0.242 ns, ...
         (and u_config/u_word1_gate/u_gate_clone9 at 0.235 ns, u_row_store/u_shift_gate/u_gate_clone40 at 0.229 ns)
         [INFO FLW-0529] clkbuf_leaf_52_clk drives more than 8 clock pins, ... (and leaf 77, leaf 112)
         [INFO FLW-0523] 8 cells added, 0 removed, 2 resized in place, 2 moved (u_forward/_0937_ fanout11060)
         [INFO FLW-0524] setup -0.027 -> 0.018 ns, hold (func) 0.034 -> 0.036 ns, hold (shift) 0.034 -> 0.036 ns
   top   [INFO FLW-0528] 299 antenna areas of the block's pins taken from .../sss_tile.lef
         [INFO GRT-0012] Found 3 antenna violations.   (then 1, then 0)
         [INFO FLW-0523] 12 cells added, 0 removed, 3 resized in place, 1 moved (u_selector/u_list/fanout11845)
         [INFO FLW-0524] setup -0.099 -> 0.049 ns, hold (func) 0.076 -> 0.076 ns, hold (shift) 0.076 -> 0.076 ns

The tile gained six clock twins (three gate clones and their three leaf buffers), a fanout buffer
and a slew buffer on the enable nets that the twins load, and sized up one NOR3 and one buffer on
the ``lane_config_index[0]`` path. The top sized up the NAND2, the insert register and the
enable buffer of the candidate list's path, added two buffers, and ten antenna diodes on the three
nets into tile pins that the tile's new antenna data showed over the ratio. The tile's stage took
6.5 minutes and the top's 15.

``make eco2-picture`` marked the changed cells on each level (added cells in the first highlight
colour, resized and moved ones in the second). The changes are a few cells each, so they show as
specks: ``eco2_02_tile.png`` and ``eco2_02_top.png`` in this folder, reduced to 64 colours.

.. image:: eco2_02_tile.png
   :width: 30%

.. image:: eco2_02_top.png
   :width: 65%

Sign-off
--------

Both levels end ``SIGNOFF PASS``. The top's first run stopped at LVS, because ECO 2's tile was
still being signed off beside it ("nothing shows that this macro is clean"), and ran again once
the tile had passed; ``make signoff`` now orders the two.

.. code-block:: text

   SIGNOFF PASS sss_tile_eco2: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS sss_top_eco2: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS sss_tile_eco2: 30 passed; not applicable: macros, rebuilt, levels, faults   (--release)
   SIGNOFF PASS sss_top_eco2: 32 passed; not applicable: rebuilt, faults   (--release)

The tile's first full run was made before its ``[frozen]`` table was written. It passed every
other check and failed the record check, which had no row yet. The table was then written from
``--only frozen`` (28 clock tree changes and 2 placement changes, every one listed), and the
runs above judged it. The ``--record`` runs wrote the first rows of both ECO levels to
``runs/signoff.csv``.

==============================  ======================  ======================
Figure (sign-off)               sss_tile_eco2           sss_top_eco2
==============================  ======================  ======================
``[frozen]``                    6 of 6 (28 + 2 listed)  6 of 6 (1 listed)
cells added, removed, moved     8, 0, 2                 2, 0, 1 (diodes aside)
cells resized                   2                       3
nets rerouted                   47                      60
IR drop                         0.096% (1.15 mV)        0.211% (2.53 mV)
power, typical                  28.29 mW                141.51 mW
clock pin slew, typical         144.1 ps                131.3 ps
mutants, all / control          100% / 85%              96.7% / 80%
line coverage                   100%                    100%
==============================  ======================  ======================

Worst paths at sign-off, from ``scripts/worst_paths.py`` on the two output folders (the three
largest stage delays of each data path):

.. code-block:: text

   sss_tile_eco2
   setup: 3 worst of 60 reported paths (6 reports)
     +0.017 ns  func slow_1p08V_125C  lane_config_index[0] -> u_config/u_word0_gate/u_gate_clone1
         0.838 ns  hold11517/X (sg13g2_dlygate4sd3_1)
         0.718 ns  u_config/hold11518/X (sg13g2_dlygate4sd3_1)
         0.687 ns  hold11788/X (sg13g2_dlygate4sd3_1)
     +0.018 ns  func slow_1p08V_125C  lane_config_index[0] -> u_config/u_word0_gate/u_gate
         0.838 ns  hold11517/X (sg13g2_dlygate4sd3_1)
         0.718 ns  u_config/hold11518/X (sg13g2_dlygate4sd3_1)
         0.687 ns  hold11788/X (sg13g2_dlygate4sd3_1)
     +0.022 ns  func slow_1p08V_125C  lane_config_index[0] -> u_config/u_word0_gate/u_gate_clone2
         0.838 ns  hold11517/X (sg13g2_dlygate4sd3_1)
         0.718 ns  u_config/hold11518/X (sg13g2_dlygate4sd3_1)
         0.687 ns  hold11788/X (sg13g2_dlygate4sd3_1)
   hold: 3 worst of 60 reported paths (6 reports)
     +0.035 ns  func fast_1p32V_m40C  lane_advance -> u_backward/u_step_gate/u_gate_clone15
         0.138 ns  place10867/X (sg13g2_buf_4)
         0.111 ns  place10868/X (sg13g2_buf_4)
         0.089 ns  fanout11150/X (sg13g2_buf_2)
     +0.035 ns  shift fast_1p32V_m40C  lane_advance -> u_backward/u_step_gate/u_gate_clone15
         0.138 ns  place10867/X (sg13g2_buf_4)
         0.111 ns  place10868/X (sg13g2_buf_4)
         0.089 ns  fanout11150/X (sg13g2_buf_2)
     +0.038 ns  func fast_1p32V_m40C  lane_advance -> u_backward/u_step_gate/u_gate_clone10
         0.138 ns  place10867/X (sg13g2_buf_4)
         0.111 ns  place10868/X (sg13g2_buf_4)
         0.089 ns  fanout11150/X (sg13g2_buf_2)

   sss_top_eco2
   setup: 3 worst of 60 reported paths (6 reports)
     +0.049 ns  func slow_1p08V_125C  u_selector/insert_entry[3]$_DFFE_PP_ -> u_selector/u_list/g_entry[14].u_gate_entry/u_gate_clone3
         1.175 ns  u_selector/u_list/_5848_/Y (sg13g2_nand3_1)
         0.831 ns  u_selector/insert_entry[3]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
         0.720 ns  u_selector/u_list/fanout11488/X (sg13g2_buf_1)
     +0.072 ns  func slow_1p08V_125C  u_selector/insert_entry[3]$_DFFE_PP_ -> u_selector/u_list/g_entry[14].u_gate_entry/u_gate_clone6
         1.175 ns  u_selector/u_list/_5848_/Y (sg13g2_nand3_1)
         0.831 ns  u_selector/insert_entry[3]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
         0.720 ns  u_selector/u_list/fanout11488/X (sg13g2_buf_1)
     +0.073 ns  func slow_1p08V_125C  u_selector/insert_entry[3]$_DFFE_PP_ -> u_selector/u_list/g_entry[14].u_gate_entry/u_gate_clone7
         1.175 ns  u_selector/u_list/_5848_/Y (sg13g2_nand3_1)
         0.831 ns  u_selector/insert_entry[3]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
         0.720 ns  u_selector/u_list/fanout11488/X (sg13g2_buf_1)
   hold: 3 worst of 60 reported paths (6 reports)
     +0.076 ns  func fast_1p32V_m40C  u_selector/u_list/g_entry[0].held[17]$_DFF_P_ -> u_selector/u_list/g_entry[0].held[20]$_DFF_P_
         0.218 ns  u_selector/u_list/g_entry[0].held[17]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         0.004 ns  u_selector/u_list/g_entry[0].held[20]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
     +0.076 ns  shift fast_1p32V_m40C  u_selector/u_list/g_entry[0].held[17]$_DFF_P_ -> u_selector/u_list/g_entry[0].held[20]$_DFF_P_
         0.218 ns  u_selector/u_list/g_entry[0].held[17]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         0.004 ns  u_selector/u_list/g_entry[0].held[20]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
     +0.083 ns  func fast_1p32V_m40C  u_selector/u_tree/g_level3[0].node[8]$_DFF_P_ -> u_selector/u_tree/level4[8]$_DFF_P_
         0.161 ns  u_selector/u_tree/g_level3[0].node[8]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         0.072 ns  u_selector/u_tree/_5576_/Y (sg13g2_nand2_1)
         0.051 ns  u_selector/u_tree/_5575_/Y (sg13g2_nand3_1)

The tile's worst setup path still passes the three delay cells that the release flow put on
``lane_config_index[0]`` for its input hold budget. The top's worst path is the candidate list's,
now behind a sized-up insert register.

Before and after
----------------

Sign-off, func mode; setup at the slow corner and hold at the fast corner, in ns. "Before" is
the release database timed with 0.1.4 (run eco2_01).

=========================  ==========  ==========  ==========  ==========
Figure                     Tile,       Tile,       Top,        Top,
                           before      after       before      after
=========================  ==========  ==========  ==========  ==========
setup                      -0.024      +0.017      -0.099      +0.049
setup misses               8           0           10          0
hold                       +0.034      +0.036      +0.076      +0.076
slew, cap, fanout misses   0           0           0           0
clock pin slew (ps)        152.5       144.1       131.3       131.3
antenna misses             0           0           not judged  0
=========================  ==========  ==========  ==========  ==========

Before the ECO the top's antenna check had no gate area at the tile pins, so it did not judge the
nets into them; the flow's check with ECO 2's tile abstract found three.

Own checks
----------

``make eco2-checks`` (every timing script with ``SSS_CELL_LIBERTY=kit``) passed:

.. code-block:: text

   XCHECK checked 4509 cycles, 4 records / XCHECK PASS
   window_file_share_pct 26.81 / window_share: PASS
   SCAN SHIFT PASS: 2 chains, 3694 flops, lengths 1847 to 1847
   SCAN SHIFT PASS: 8 chains, 17413 flops, lengths 2176 to 2178
   tile_insertion_max_ns                  1.339   limit <= 1.400
   stream_insertion_max_ns                1.500   limit <= 1.500
   port_register_offset_max_ns            0.450   limit <= 0.500
   tile_register_insertion_max_ns         2.510   limit <= 4.600
   tready_clock_to_port_ns                2.551   limit <= 2.800
   func   slow  setup  worst slack    0.049 ns  met
   func   fast  hold   worst slack    0.074 ns  met
   shift  slow  setup  worst slack   13.208 ns  met
   shift  fast  hold   worst slack    0.074 ns  met

The stream port registers reach the 1.5 ns limit to the printed digit with 0.1.4 (1.460 ns in
release 1.2 with 0.1.3); the ECO did not touch the top's tree. 

``make handoff-1.3`` then wrote release 1.3's views, read both levels back (``read_views``,
``read_sdc`` and ``read_gds`` PASS) and judged them with view accuracy under derates:
``PASS view accuracy: no check arc optimistic by more than 0.001 ns, clock to output within 0.010
ns, at sss_tile sss_top, slow and fast``. The largest hold pessimism was 0.068 ns
(``s_axis_tdata[108]``, slow) and clock-to-output agreed within 3 ps. ``make handoff-1.1`` and
``make handoff-1.2`` on the same build, with the tile's hand-off views written again, passed the
same read-back and view accuracy.

Not checked
-----------

- The run is ECO 2 alone on clean_05's databases, not one ``make signoff`` from a clean checkout.
  A full ``make signoff`` from a clean checkout (run clean_06, commit 528756e) was started beside
  it; its tile and ECO 2 tile came out byte-identical to the ones judged here.
- The tile's hold margin is 0.035 ns at sign-off and the top's flat hold 0.074 ns; neither was
  raised, since both meet sign-off and the ECO's timing equals sign-off's.
- The ``[frozen]`` tables name cells of this build (the clock twins' sinks and the moved cells). A
  rebuild of the releases that differs in any cell needs them written again.
- The typical-corner views are written and read back but not judged by view accuracy.
