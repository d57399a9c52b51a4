Run clean_14: first release run of release 2.1
==============================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit b464278 with an empty build
folder and the Makefile's defaults (8 threads), 116 minutes, exit status 2:

.. code-block:: text

   SIGNOFF PASS sss_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sss_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_timing: func slow found no reference register (1944 unannotated drivers in func at slow,
     first {g_strip\[0\].u_tile/spare_00_a21oi/Y} {g_strip\[0\].u_tile/spare_00_buf/...
   flat_timing: FAIL 4 run(s) violated or did not run
   failed: checks

Both levels were signed off, and every other project check and the hand-off passed. Flat timing
failed because it takes an unannotated driver for a tile SPEF read under the wrong path. The 1,944
drivers were the open outputs of the spare gates (12 a group, 24 groups in each of the four
tiles and 66 at the top), which drive no wire and have nothing to annotate. The script already
left the tree's dummy loads out by name. It now leaves out any unannotated driver with no load
and no port, and prints their count (commit 3aca306). Rerun on clean_14's own netlists and SPEF
files, it passed: func +0.213 ns setup and +0.010 ns hold, shift met, and all 600 tile pins
within the tile's budgets.

Figures
-------

=======================================  ===================  ===================
Figure                                   clean_13 (2.0)       clean_14
=======================================  ===================  ===================
tile setup / hold                        +0.054 / +0.081 ns   +0.149 / +0.080 ns
tile IR drop, power (typical)            0.101%, 30.48 mW     0.099%, 30.81 mW
tile clock pin slew (typical)            143.1 ps             147.7 ps
tile placed cells                        29,284               29,671
top placed cells                         26,982               28,099
top setup / hold                         +0.119 / +0.064 ns   +0.213 / +0.010 ns
top IR drop, power (typical)             0.387%, 153.02 mW    0.226%, 155.62 mW
top clock pin slew (typical)             124.3 ps             124.5 ps
port window, sign-off / clock report     0.423 / 0.399 ns     0.406 / 0.427 ns
stream registers, clock report           1.402 ns             1.445 ns
clk pin to ``s_axis_tready``             2.064 ns             1.871 ns
tile insertion, tile pins                1.335, 0.658-1.105   1.338, 0.668-1.062
window file share                        26.85%               26.96%
scan chains                              2 x 1,847; 8 x       2 x 1,859; 8 x
                                         2,176 to 2,177       2,196 to 2,197
=======================================  ===================  ===================

The spare cells take 0.239 mW of the tile's 30.81 mW and 0.651 mW of the top's own 32.38 mW at
the typical corner, nearly all of it in the spare flops and their clock gates, which are clocked
every cycle (sign-off's ``power/instances.tsv``).

The three worst paths
---------------------

.. code-block:: text

   sss_tile setup  +0.149 ns  func slow  lane_advance -> u_row_store/u_shift_gate/u_gate_clone56
                   +0.152 ns  func slow  lane_advance -> u_row_store/u_shift_gate/u_gate_clone55
                   +0.153 ns  func slow  lane_advance -> u_row_store/u_shift_gate/u_gate_clone54
   sss_tile hold   +0.080 ns  shift fast u_mask/u_window_file/row[12].bits[33] -> row[12].bits[45] (SCD)
                   +0.080 ns  func fast  the same path
                   +0.084 ns  func fast  u_mask/u_window_file/row[0].bits[26] -> row[0].bits[22] (SCD)
   sss_top setup   +0.213 ns  func slow  u_phase/step_count[4] -> g_strip[2].u_lane/u_gate_data/u_gate_clone5
                   +0.213 ns  func slow  u_selector/phase_count[0] -> g_lane[2].u_charge/row_distance[6]
                   +0.230 ns  func slow  u_selector/phase_count[0] -> g_lane[2].u_charge/row_distance[4]
   sss_top hold    +0.010 ns  func fast  u_ingest/s_axis_tready -> s_axis_tready
                   +0.010 ns  shift fast the same path
                   +0.039 ns  func typ   the same path

The tile's worst setup path is the same class as in release 2.0 (``lane_advance`` through its
fanout buffers to the gate enables), now on the row store's shift gates, with 0.095 ns more.

Hold at ``s_axis_tready``
-------------------------

The top's hold at ``s_axis_tready`` fell from +0.064 to +0.010 ns at the fast corner. The
paths of the two runs, from sign-off's ``hold.rpt``:

======================================  ==========  ==========
Point (fast corner)                     clean_13    clean_14
======================================  ==========  ==========
register clock pin                      0.555 ns    0.519 ns
register clock to Q                     0.164 ns    0.142 ns
output buffer and pin                   0.082 ns    0.073 ns
data at the pin                         0.802 ns    0.735 ns
reference register, early arrival       0.687 ns    0.674 ns
======================================  ==========  ==========

The register's spoke had the same stages (three inverter pairs and three ``sg13g2_buf_4`` pads)
with less load on its first inverters, and repair in the flow's mode had sized the register up to
``sg13g2_sdfrbpq_2`` with a shorter wire to its output buffer. No spare group stands near the
register or its spoke (the stream keep-out). The ECO keeps this path out of repair, so nothing
held its hold, and the flow mode's -1.0 ns bound did not act either (flow notes, section "Hold
bound on ``s_axis_tready`` in the flow mode"). We therefore let the port balance pad the
register's own clock until the port's hold at the fast corner reads 0.10 ns on the ECO's
extraction, as long as the pin stays within 2.4 ns of ``clk`` at the slow corner (1.871 ns in
clean_14).

Trial 15 ran the top's route and ECO again (``do-5_2_route`` to ``do-finish``, 8 threads) on a
copy of clean_14's global route with commit f1e8187, and ``signoff run --only slack,clocks`` on
the result:

.. code-block:: text

   [INFO FLW-0097] u_ingest/s_axis_tready$_DFF_P_: hold -0.080 ns at the fast corner, pin 1.911 ns
     from clk at the slow corner, 5 pads wanted, room for 4
   [INFO FLW-0090] trunk_1_5   1 loads, 1.315 to 1.315 ns, early: 1 of 5 pads added (window 1.300 to 1.420 ns)
   [WARNING FLW-0092] trunk_1_5: room for 1 of 5 pads below its limit
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=8 setup_slack_ns=0.21432 hold_slack_ns=0.055246

The register is a stream port register, so the stream limit of 1.42 ns left room for one pad,
which took the port's hold to +0.055 ns. Setup stayed at +0.214 ns and the port window at
0.407 ns. The ECO reads this hold 0.09 ns lower than sign-off (-0.080 against +0.010 ns on
clean_14's database), so its target of 0.10 ns is on the safe side. The likely reason: with both
corners in one session the SDC's ``at_mean_arrival`` takes one reference register, the one
nearest the mean at both corners together, where sign-off reads one corner at a time. We did not
measure which register the ECO took. Commit f1e8187 went into the second release run, clean_15.

Other observations
------------------

- The ECO's closing rounds ended at -0.037 ns setup on the flow's extraction (round 1 read
  -0.496 ns with two clock drivers over 0.20 ns of slew, which round 2 split), where sign-off read
  +0.213 ns. Sign-off judges.
- The tile's clock pin slew rose to 147.7 ps against the 150 ps limit.
