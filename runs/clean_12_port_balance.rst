Clean run 12 and trial 13: the port registers balanced on the routed top
=========================================================================

Trial 12: the stream level at the tree stage
--------------------------------------------

Before clean_12, the tree stage (``do-4_1_cts``, 4 threads) ran on a copy of clean_11's placement
with every stream region padded up to the stream level. Its first form took the level afresh in
each of the balance's two passes, and the second pass raised it to the latest padded region and
padded regions that already stood at it (stream_3 by one more pad, to about 1.67 ns).
Commit 3063918 takes the level in the first pass only. The tree stage then put the
stream regions at 1.557 to 1.616 ns on placement parasitics, and the clock report on that
database read the port offset 0.454 ns and the stream registers 1.629 ns (clean_11's own tree
stage: 0.499 and 1.607 ns, on the same estimate).

Run clean_12
------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 3063918 with an empty build
folder and the Makefile's defaults (8 threads), 107 minutes, exit status 2 (``failed: checks
signoff-top``). The commit carried three changes from run clean_11: the stream group's free
registers split within the gates' span (1b67e5a), the tile's hold budgets on the configuration
inputs (-0.35 ns) and SRAM read data (-0.45 ns), and every stream region padded up to the stream
level at the tree stage, the level taken in the first pass of the balance.

.. code-block:: text

   SIGNOFF PASS sss_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF FAIL sss_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record
           fail port_skew/func/slow_1p08V_125C/clk: 0.50174 ns (at most 0.5), u_ingest/beat_tdata[119]$_DFF_P_/CLK at 1.087, mean 1.589; 2 of 191 port registers over
           fail pending/slew/*: nothing fails under the pending row sss_top:clocks:slew/*: remove the row
   stream_insertion_max_ns                1.536   limit <= 1.500   MISS
   port_register_offset_max_ns            0.522   limit <= 0.500   MISS
   flat_timing: PASS

What it settled:

- The clock pin slew of clean_11 is gone: the ``s_axis_tready`` register has a net of its own,
  and the worst clock pin slew of the top is 124.2 ps at the typical corner (limit 150 ps). The
  pending row went in commit a6c0cbf.
- Flat timing passed at both corners and modes with the wider tile budgets. The earliest
  arrivals at the fast corner were -0.113 ns on ``lane_config_valid`` (budget -0.35 ns),
  -0.133 ns on ``lane_config_index`` (-0.35 ns) and -0.264 ns on ``mem_read_data``
  (-0.45 ns), all at tile 0. The tile met sign-off with setup +0.054 ns (``lane_advance``, as in
  clean_11) and hold +0.081 ns.
- The port window failed at sign-off and in the clock report, and the clock report's stream
  limit too. Placement parasitics at the tree stage put every stream region at 1.549 to
  1.626 ns after its pads. Routed and extracted, the spokes came 0.20 to 0.32 ns earlier than
  estimated, by a different amount on each: the two gate clones of two registers each on
  spoke 4 (``u_gate_clone10`` and ``u_gate_clone11``) came at 1.144 ns, the earliest, and
  ``beat_valid``, which sits beside the clk pin and had eight pads to reach the stream level,
  at 1.536 ns. At the gate clones' clock pins the error of the estimate ranged from 0.205 to
  0.317 ns between the five stream spokes, about one pad's delay, which the tree stage cannot
  see.

Other figures: top setup +0.178 ns, hold +0.059 ns (``s_axis_tready`` at the fast corner), IR drop
0.382%, power 153.01 mW, ``s_axis_tready`` 2.060 ns from ``clk``; hand-off read back and judged at
slow, typical and fast, all passing.

Trial 13: the balance on the extraction
---------------------------------------

The port registers are now balanced in the top's ECO on the routed database, on the ECO's own
extraction (``flow/sss_top/port_balance.tcl``, commit 63068af; Flow, section ECO). The trial ran
``do-5_2_route`` and ``finish`` at 6 threads on a copy of clean_12's global route, with
clean_12's tile views. The step found 61 clock drivers of port registers (mean of the top's
registers 1.695 ns in the ECO's first extraction), padded 8 of them with 10 buffers and took two
pads from ``beat_valid``'s chain:

.. code-block:: text

   [INFO FLW-0080] u_ingest/u_gate_beat/u_gate_clone10    2 loads, 1.182 to 1.182 ns, early: 2 of 2 pads added (window 1.295 to 1.420 ns)
   [INFO FLW-0080] u_ingest/u_gate_beat/u_gate_clone11    2 loads, 1.183 to 1.184 ns, early: 2 of 2 pads added (window 1.295 to 1.420 ns)
   [INFO FLW-0083] port balance: mean 1.695 ns over 2637 registers, window 1.295 to 2.095 ns (stream 1.420 ns),
                   225 port registers (166 stream) on 61 drivers, 8 drivers padded with 10 buffers, 2 pads taken out
   [INFO FLW-0071] closing round 2: 0.119 ns setup, 0.065 ns hold, 0 slew, capacitance and fanout violations, 0 clock drivers over 0.20 ns

The project's clock report on the trial's final database and ``signoff run --only clocks,slack``
(its own ``--out``, with a copy of the top's configuration pointed at the trial's results):

.. code-block:: text

   stream_insertion_max_ns                1.402   limit <= 1.500
   port_register_offset_max_ns            0.399   limit <= 0.500
   tready_clock_to_port_ns                2.064   limit <= 2.500
   clock_report: PASS
   PASS  slack        42 of 42 items passed, 53 s
   PASS  clocks       10 of 10 items passed, 84 s
   figures: period_ns=8 setup_slack_ns=0.11872 hold_slack_ns=0.064468    (port_skew_ns 0.423)

The 225 port registers of the step count the tile pins and SRAM pins among the endpoints, and
its 166 stream registers the gate clones whose enables come from ``s_axis_tvalid``; neither
kind has an entry in the step's arrivals, so only the 191 port registers of the clock report
are judged. The trial was not signed off as a whole; run clean_13 builds the same commit's flow
from a clean checkout.
