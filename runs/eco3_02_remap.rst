Run eco3_02: the mapping that signs off
========================================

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

Every check that ran before DRC passed (lock, design, size, bench, structure, crossings, antenna,
placement, parasitics, slack, electrical, corners, equiv, clocks, constrained, exceptions, sdc,
frozen, coverage, grid, power, gatesim, macros, rtl, ir, lvs, routing). The project's own checks
of the ECO top all passed:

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

The top's worst paths stay those of release 2.1 (flat timing +0.211 / +0.055 ns against
clean_15's +0.214 / +0.055 ns). This mapping went into the release run.
