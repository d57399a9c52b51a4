Clean run 13: the release run of release 2.0
============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit a6c0cbf with an empty
build folder and the Makefile's defaults (8 threads), from 23:31 to 01:26. It rebuilt both levels
at 8.000 ns with Liberty 0.1.4, signed both off, ran the project's checks and wrote the hand-off,
and exited with status 0. ``signoff run --release`` then ran on both levels of the same run, each
with its own ``--out`` (``build/signoff-release/sss_tile`` and ``build/signoff-release/sss_top``).

.. code-block:: text

   SIGNOFF PASS sss_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sss_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS sss_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults        (--release)
   SIGNOFF PASS sss_top: 31 passed; not applicable: frozen, rebuilt, faults                         (--release)
   XCHECK PASS
   window_share: PASS
   SCAN SHIFT PASS: 2 chains, 3694 flops, lengths 1847 to 1847
   SCAN SHIFT PASS: 8 chains, 17413 flops, lengths 2176 to 2177
   clock_report: PASS      (tile)
   clock_report: PASS      (top)
   flat_timing: PASS
   PASS view accuracy: no check arc optimistic by more than 0.001 ns, clock to output within 0.010 ns, at sss_tile sss_top, slow, typical and fast

What changed from clean_11
--------------------------

The commit carries four changes from run clean_11's commit, found by clean_11, clean_12 and
trial 13 (``clean_12_port_balance.rst``):

- The stream group's free registers are split within the gates' span, so that the
  ``s_axis_tready`` register has a clock net of its own (sign-off's clock pin slew: 229.4 ps in
  clean_11, 124.3 ps here).
- The tile's hold budgets on the configuration inputs (-0.35 ns) and the SRAM read data
  (-0.45 ns), 0.1 ns past their earliest flat arrivals in clean_08 and clean_11.
- Every stream region is padded up to the stream level at the tree stage, the level taken in the
  balance's first pass.
- The top's ECO balances the port registers on its own extraction of the routed top
  (``flow/sss_top/port_balance.tcl``): 61 clock drivers of port registers judged, 8 padded with
  10 buffers, and two pads taken from ``beat_valid``'s chain, the same figures as trial 13.

The tile's DEF is the same, byte for byte, as run clean_12's, whose tile was built from the same
tile inputs.

Results
-------

==============================  ===============  ===============
Figure                          sss_tile         sss_top
==============================  ===============  ===============
setup, func, slow               +0.054 ns        +0.119 ns
hold, func, fast                +0.081 ns        +0.064 ns
flat timing, setup / hold       n/a              +0.119 / +0.064 ns
IR drop                         0.101%           0.387%
power, typical, workload        30.48 mW         153.02 mW
clock pin slew, typical         143.1 ps         124.3 ps
port window (sign-off)          0.111 ns         0.423 ns
cells at synthesis              22,514           17,887 own
placed cells                    29,284           26,982
cell area                       485,448 um2      413,660 um2
utilisation                     60%              69%
mutants, control mutants        100%, 85.0%      96.7%, 80.0%
``s_axis_tready`` from ``clk``  n/a              2.064 ns
stream port registers           n/a              1.402 ns
port registers from the mean    n/a              0.399 ns (clock report)
tile tree / top to tile pins    1.335 ns         0.658 to 1.105 ns
window file share               26.85%           n/a
scan shift                      2 x 1,847        8 x 2,176-2,177
four-state check                n/a              pass (4,509 cycles, 4 records)
==============================  ===============  ===============

Flat timing, earliest tile inputs at the fast corner against the tile's budgets (func and shift
alike): ``mem_read_data`` -0.264 ns (-0.45 ns), ``lane_data`` -0.152 ns (-0.25 ns),
``lane_config_index`` -0.131 ns and ``lane_config_valid`` -0.113 ns (-0.35 ns), all at tile 0;
600 pins timed, 36 held constant, none beyond its budget.

Power at the typical corner with the workload's activity is 153.02 mW against 141.51 mW in
release 1.3 (clean_06), 8.1% more, close to the 8.7% of the frequency alone.

The IR drop of the top rose from 0.245% in clean_11 to 0.387%, still far inside the limit of
1.5% a level.

Worst paths
-----------

.. code-block:: text

   sss_top setup  +0.119 ns  u_selector/u_list/g_entry[8].held[8] -> u_selector/g_lane[0].u_charge/row_distance[6]
                  +0.193 ns  u_ingest/state[1] -> g_strip[2].u_lane/lane_data[6]
                  +0.206 ns  u_phase/step_count[1] -> g_strip[1].u_lane/u_gate_data/u_gate_clone21
   sss_top hold   +0.065 ns  u_ingest/s_axis_tready -> s_axis_tready (func and shift, fast)
                  +0.080 ns  u_ingest/s_axis_tready -> g_strip[1].u_lane/lane_data[3]
   sss_tile setup +0.054 ns  lane_advance -> u_mask/u_window_file/row[4].u_row_gate/u_gate_clone10
                  +0.057 ns  lane_advance -> u_mask/u_window_file/row[4].u_row_gate/u_gate_clone7
   sss_tile hold  +0.081 ns  u_mask/u_hazard/terms_hold[100] -> u_mask/u_hazard/cell_terms[70] (func and shift)

The tile's worst setup path starts at ``lane_advance``, which keeps its -0.25 ns hold budget; its
largest stages are the fanout buffers to the window file's row gates (0.855, 0.330 and 0.303 ns
at the slow corner).

Hand-off
--------

``make handoff`` wrote both levels' views into ``build/handoff``, read every one back and judged
them, all passing (read_views, read_sdc at func slow and typical and shift fast, read_gds, for
both levels; view accuracy at slow, typical and fast).

The record check wrote both levels' figures to ``runs/signoff.csv`` (``--record``), which is the
committed file. ``clean_13_top.png`` is the top's placement and ``clean_13_clocks.png`` its clock
tree: the trunk along the south band, up the channel and along the north band, the stream spokes
to the west column.

After this run, commit a19c2eb changed only the message numbers of the port balance in the flow's
log (FLW 90 to 95, which had shared numbers with the electrical repair's). Commit bedc07f moved the
pad insertion and the buffer removal of the tree stage and the port balance into two shared
procedures (``flow/common/clock_split.tcl``), and ee42371 keeps the port balance from taking tree
pads off a late driver that also drives a clock gate. At ee42371 the tree stage
(``do-4_1_cts``) and the route with its ECO (``do-5_2_route``) were run again at 8 threads on
copies of this run's databases: the DEF files written from their results equal this run's
``4_1_cts.odb`` and ``5_2_route.odb``, byte for byte. The other commits are documents and
records.
