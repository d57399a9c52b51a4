Run eco3_02: the second mapping
===============================

The second route of ECO 3 took the fixes of run eco3_01 (commit 37a1cc2): the spare clock gates'
enables from nets with room for one more load, ``adjusted``'s D from ``selector_accept``
inverted, and ``spare_17_buf`` as the port's buffer of ``site_data[35]``. It ran on clean_15's
final top database at 8 threads, like eco3_01, and the copy's netlist of eco3_01 was used, since
the patch had not changed.

Route
-----

The fifteen touched release nets again lie on Metal1 to Metal3 (``selector_take`` 3 pins,
``net4307`` 8, ``u_output/_063_`` 3 in place of ``net13207``, ``net12775`` and
``selector_accept``). The stage took 6 minutes 50 seconds:

.. code-block:: text

   [INFO FLW-0308] 15 touched nets on Metal1 to Metal3, 12 new nets: eco3_count_01_zero ... eco3_load
   [INFO FLW-0309] net u_selector/_0432_ has no pin left and is removed
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 4940 um.
   Total wire length on LAYER Metal2 = 1430 um.
   Total wire length on LAYER Metal3 = 3509 um.
   Total number of vias = 273.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0314] 26 nets routed, 26743 held

The flow's report step read 1.89% IR drop on the ECO top with its own estimate.

Sign-off and checks
-------------------

``make signoff-eco3``, ``make eco3-checks`` and ``make handoff-2.2`` ran with ``BUILD`` set to a
folder that linked clean_15's tile, top and sign-off runs and held this run's ECO:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 74 s
   PASS  slack        42 of 42 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  frozen       9 of 9 items passed, 131 s
   PASS  lvs          11 of 11 items passed, 625 s
           note: black boxes, not checked inside: sss_tile (passed in .../signoff/sss_tile/report.json)
   PASS  routing      6 of 6 items passed, 1001 s

Every check passed but two (30 passed; SIGNOFF FAIL):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1751 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail cells_removed: 1 (at most 0)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sss_top_eco3: run once with --record, and commit it
   figures: ... power_mw=155.62 period_ns=8 setup_slack_ns=0.21128 hold_slack_ns=0.055122 ...

``record`` has nothing to compare until a run with ``--record`` writes the level's row, as the
release run does. ``frozen`` itself passed with 0 changes in every item, and the same number of
instances stood in both netlists that it compared, so the removed cell is one that is still placed:
the tie cell ``u_output/_147__612``, which had held ``site_data[35]`` low and was left with no
connection. To confirm it, the tie's output was joined to a copy of the limit-zero net on a copy of
this database (no route) and ``signoff run --only frozen,goals`` read ``cells_removed`` 0 there.
The mapping therefore ties the limit-zero net ``u_selector/_0432_`` low from that tie cell in place
of ``spare_17_lo``: the net is kept, loses the decode's output and gains the tie, and the decode
``u_selector/_1530_`` is the one cell left without a function. The count of touched nets stays 27
(15 of the release, none removed, and 12 new). Run eco3_03 and the release run take this mapping.

The project's own checks of the ECO top all passed:

.. code-block:: text

   XCHECK PASS
   SCAN SHIFT PASS: 8 chains, 17575 flops, lengths 2196 to 2197
   stream_insertion_max_ns                1.446   limit <= 1.500
   clock_report: PASS
   func   slow  setup  worst slack    0.211 ns  met
   func   fast  hold   worst slack    0.055 ns  met
   flat_timing: PASS
   PASS spare_used             17 cells used in 2 groups, 44 pins in the table, 0 faults
   check_floorplan: sss_top, 0 failed

The hand-off of release 2.2 was read back and judged (``read_views``, ``read_sdc``, ``read_gds``
PASS at both levels, both spare lists 0 failed, view accuracy PASS at slow, typical and fast), and
the mask comparison against clean_15's top GDS gave:

.. code-block:: text

   changed masks (5): Metal1 Via1 Metal2 Via2 Metal3
   PASS held_layers    no layer outside Metal1 Via1 Metal2 Via2 Metal3 changed

Slack at the edited pins (ns, setup at the slow corner, hold at the fast corner, from
``eco/eco3_paths.tcl`` on the sign-off parasitics):

========================================  ===============  ===============  ===============
Endpoint                                  clean_15         eco3_01          eco3_02
========================================  ===============  ===============  ===============
``pick_limit[3]`` D                       +6.816 / +0.205  +6.234 / +0.343  +6.238 / +0.343
``spare_44_flop`` D (``pick_adjusted``)   untimed          +5.952 / +0.333  +5.956 / +0.333
``spare_44_gate`` GATE                    untimed          +2.846 / +0.714  +3.655 / +0.495
``spare_17_flop`` D (``adjusted``)        untimed          +5.394 / +0.325  +5.328 / +0.361
``spare_17_gate`` GATE                    untimed          +3.799 / +0.481  +4.426 / +0.332
``site_data[35]``                         untimed          +3.290 / +0.132  +3.248 / +0.142
========================================  ===============  ===============  ===============

The top's worst paths stay those of release 2.1 (sign-off +0.211 / +0.055 ns, flat timing
+0.211 / +0.055 ns, against clean_15's +0.214 / +0.055 ns). Power at the typical corner was
155.62 mW and IR drop 0.227%.
