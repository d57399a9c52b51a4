Clean run 11: the release run of release 2.0
============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 40e1d00 with an empty
build folder and the Makefile's defaults (8 threads), from 20:13 to 21:58. It rebuilt both levels at
8.000 ns with Liberty 0.1.4, signed both off, ran the project's checks and wrote the hand-off.
``signoff run --release`` then ran on the tile of the same run. The run ended with
``failed: checks signoff-top``.

.. code-block:: text

   SIGNOFF PASS sss_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sss_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults        (--release)
   SIGNOFF FAIL sss_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record
           fail slew/func/typ_1p20V_25C: 229.44 ps (at most 150), u_ingest/s_axis_tready$_DFF_P_/CLK; 1 of 2637 pins over
   port_register_offset_max_ns            0.502   limit <= 0.500   MISS
   lane_config_valid      4   -0.257   -0.250  g_strip[0].u_tile  lane_config_valid      MISS (1 pin)

What missed
-----------

- The ``s_axis_tready`` register and ``beat_valid``, the stream group's two free registers, were
  grouped onto one clock net, and with the region buffer taken out the spoke's last inverter at
  (630, 265) um drove both, the ready register 1.2 mm away at its pin. Commit 1b67e5a splits the
  free registers within the gates' span. Built again at the tree stage on this run's placement,
  the ready register has a net of its own, driven from 300 um, as in run clean_08 (124.6 ps).
- The stream registers came at 1.366 ns at most, 0.17 ns under the limit, and the earliest of
  them (``u_ingest/beat_tdata[119]``) 0.502 ns before the mean of the top's registers in the
  clock report, which takes the late arrivals. Sign-off's port window, from the midpoint of early
  and late arrivals, read 0.480 ns and passed.
- Flat timing found tile 0's ``lane_config_valid`` 0.257 ns before the mean of the tile's
  registers at the fast corner, 7 ps under the tile's -0.25 ns budget. Tile 0's registers clock
  later in this build (mean 1.072 ns, against 1.003 ns in clean_08), and flat hold is met at
  +0.082 ns.

The three stand in ``signoff/pending``. No further run was made.

Results
-------

==============================  ===============  ===============
Figure                          sss_tile         sss_top
==============================  ===============  ===============
setup, func, slow               +0.110 ns        +0.040 ns
hold, func, fast                +0.018 ns        +0.111 ns
flat timing, setup / hold       n/a              +0.040 / +0.082 ns
IR drop                         0.100%           0.245%
power, typical, workload        30.47 mW         153.50 mW
clock pin slew, typical         146.6 ps         229.4 ps (one pin)
cells at synthesis              22,514           17,887 own
cell area                       485,015 um2      416,875 um2
mutants, control mutants        100%, 85.0%      96.7%, 80.0%
``s_axis_tready`` from ``clk``  n/a              2.042 ns
stream port registers           n/a              1.366 ns
port registers from the mean    n/a              0.502 ns (0.480 ns)
window file share               26.87%           n/a
scan shift                      2 x 1,847        8 x 2,176-2,177
four-state check                n/a              pass
==============================  ===============  ===============

The port offset in parentheses is sign-off's own port window.

Power at the typical corner with the workload's activity rose from 141.51 mW (release 1.3,
clean_06) to 153.50 mW, 8.5%, close to the 8.7% of the frequency alone: the activity per cycle is
the same, and the cells differ in their sizing.

Worst paths
-----------

.. code-block:: text

   sss_top setup  +0.040 ns  u_selector/g_lane[2].u_charge/distance_square[11] -> product_high[17]
                  +0.072 ns  u_phase/step_count[7] -> g_strip[0].u_lane/u_gate_data/u_gate_clone3
                  +0.074 ns  u_phase/step_count[7] -> g_strip[0].u_lane/u_gate_data/u_gate_clone3_twin1
   sss_top hold   +0.111 ns  u_ingest/s_axis_tready -> s_axis_tready (func and shift, fast)
                  +0.139 ns  g_strip[1].u_tile -> u_selector/g_block[1].u_block/input_pair[0]
   sss_tile setup +0.110 ns  lane_advance -> u_mask/u_window_file/row[4].u_row_gate/u_gate_clone10
                  +0.118 ns  lane_advance -> u_mask/u_window_file/row[4].u_row_gate/u_gate_clone7
                  +0.119 ns  lane_advance -> u_mask/u_window_file/row[4].u_row_gate/u_gate_clone8
   sss_tile hold  +0.018 ns  lane_advance -> u_mask/u_line_buffer/u_line_gate/u_gate_clone114 (func and shift)
                  +0.039 ns  lane_advance -> u_mask/u_line_buffer/u_line_gate/u_gate_clone117

Hand-off
--------

``make handoff`` wrote both levels' views into ``build/handoff``, read every one back and judged
them, all passing:

.. code-block:: text

   read_views: sss_tile PASS
   read_views: sss_top PASS
   read_sdc: sss_top func slow PASS
   read_sdc: sss_top func typ PASS
   read_sdc: sss_top shift fast PASS
   read_gds: sss_top PASS
   PASS view accuracy: no check arc optimistic by more than 0.001 ns, clock to output within 0.010 ns, at sss_tile sss_top, slow, typical and fast

The run took 104.6 minutes (20:13 to 21:58) and exited with status 2 after ``failed: checks
signoff-top``.

The record check wrote both levels' figures to ``runs/signoff.csv`` (``--record``), which is the
committed file. The top's clock tree after the run is in ``clean_11_clocks.png``: the trunk along
the south band, up the channel and along the north band, the stream spokes to the west column.

Not run: ``signoff run --release`` on the top, which fails on the same clock pin.
