Run clean_16: release run of release 2.2
========================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit c8f57ab with an empty build
folder and the Makefile's defaults (8 threads), 147 minutes, exit status 0. It built
release 2.1 at both levels, ran ECO 3 on the top's final database, signed off the three levels,
ran the project's own checks on both releases and wrote both hand-offs. A first start at commit
79dfb2d was stopped after 23 minutes, in the tile's detailed route, once run eco3_02's sign-off
had shown the tie cell counted as removed.

.. code-block:: text

   SIGNOFF PASS sss_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sss_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS sss_top_eco3: 31 passed; not applicable: rebuilt, faults, record

Release 2.1 again
-----------------

The final netlists and DEF files of both levels have the sha256 of run clean_15, so release 2.1
came out the same (the flow and its inputs are those of commit f1e8187; the commits since changed
documents, checks, the Makefile's stages and ``eco/``). Its figures are clean_15's: tile +0.149 /
+0.080 ns, 147.7 ps of clock pin slew, IR drop 0.099%, 30.81 mW; top +0.214 / +0.055 ns, IR drop
0.227%, 155.64 mW. Its own checks passed as in clean_15 (four-state, window file share 26.96%,
scan shift, both clock reports, flat timing func +0.214 / +0.055 ns), and so did its hand-off.

ECO 3
-----

The patched copy was synthesized at 8 threads into a netlist that differs from runs eco3_01 to
eco3_03's only in the paths of its source attributes. The stage took 8 minutes, and the flow's
report and GDS steps 4 more. Every touched release net lay on Metal1 to Metal3:

.. code-block:: text

   [INFO FLW-0306] touched net selector_take: 3 pins, layers Metal1, Metal1-Metal2, Metal2, Metal2-Metal3, Metal3
   [INFO FLW-0306] touched net u_selector/_0432_: 2 pins, layers Metal1, Metal1-Metal2, Metal2
   [INFO FLW-0308] 15 touched nets on Metal1 to Metal3, 12 new nets: eco3_count_01_zero ... eco3_load
   [INFO FLW-0311] 26743 nets held as special wiring during the route
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0314] 27 nets routed, 26743 held

Its DEF and netlist have the sha256 of run eco3_03, which routed the same mapping on clean_15's
top at the same thread count (0 violations, 5,029 um of wire, 1,445 um on Metal2 and 3,584 um on
Metal3, 278 vias). ``runs/clean_16_eco3_east.png`` and ``runs/clean_16_eco3_bay.png`` show the
used cells and the touched nets.

``sss_top_eco3``'s sign-off:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  goals        8 of 8 items passed
   figures: ... power_mw=155.62 ... setup_slack_ns=0.21133 hold_slack_ns=0.055122 ...
            cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=27

Every ``[frozen]`` item read 0 changes (base layers, pins, outline, and Via3, Metal4, Via4, Metal5,
TopVia1 and TopMetal1). IR drop was 0.227%, DRC 0, and the levels check found the tile's own run.

The three worst setup and hold paths of ``sss_top_eco3`` (``scripts/worst_paths.py``):

.. code-block:: text

   setup: 3 worst of 60 reported paths (6 reports)
     +0.211 ns  func slow_1p08V_125C  u_selector/phase_count[0]$_DFFE_PN0P_ -> u_selector/g_lane[2].u_charge/row_distance[6]$_DFF_P_
     +0.228 ns  func slow_1p08V_125C  u_selector/phase_count[0]$_DFFE_PN0P_ -> u_selector/g_lane[2].u_charge/row_distance[4]$_DFF_P_
     +0.233 ns  func slow_1p08V_125C  u_selector/state[0]$_DFFE_PN0P_ -> u_selector/u_list/g_entry[6].u_gate_entry/u_gate_clone4
   hold: 3 worst of 60 reported paths (6 reports)
     +0.055 ns  func fast_1p32V_m40C  u_ingest/s_axis_tready$_DFF_P_ -> s_axis_tready
     +0.055 ns  shift fast_1p32V_m40C  u_ingest/s_axis_tready$_DFF_P_ -> s_axis_tready
     +0.142 ns  func fast_1p32V_m40C  spare_17_flop -> site_data[35]

The first two setup paths are release 2.1's, 3 ps slower. The third passes ``u_phase/_124_``, the
driver of ``selector_take``, which the ECO loaded with ``spare_44_gate`` (0.899 ns in that cell).
The hold paths are release 2.1's ``s_axis_tready`` path and the new port, whose Q reaches the pin
through ``spare_17_buf``.

Slack at the edited pins (``eco/eco3_paths.tcl``, ns, setup at slow, hold at fast):

========================================  ===============  ===============
Endpoint                                  clean_15         clean_16
========================================  ===============  ===============
``pick_limit[3]`` D                       +6.816 / +0.205  +6.238 / +0.343
``spare_44_flop`` D (``pick_adjusted``)   untimed          +5.956 / +0.333
``spare_44_gate`` GATE                    untimed          +3.655 / +0.495
``spare_17_flop`` D (``adjusted``)        untimed          +5.328 / +0.360
``spare_17_gate`` GATE                    untimed          +4.422 / +0.333
``site_data[35]``                         untimed          +3.249 / +0.142
========================================  ===============  ===============

The ECO top's own checks:

.. code-block:: text

   XCHECK PASS
   SCAN SHIFT PASS: 8 chains, 17575 flops, lengths 2196 to 2197
   stream_insertion_max_ns                1.446   limit <= 1.500
   port_register_offset_max_ns            0.428   limit <= 0.500
   tready_clock_to_port_ns                2.049   limit <= 2.500
   clock_report: PASS
   func   slow  setup  worst slack    0.211 ns  met
   func   fast  hold   worst slack    0.055 ns  met
   flat_timing: PASS
   PASS spare_used             17 cells used in 2 groups, 43 pins in the table, 0 faults
   check_floorplan: sss_top, 0 failed

Both hand-offs were written, read back and judged. Release 2.2's (``build/handoff-2.2``):

.. code-block:: text

   spare_list: 1056 cells in 66 groups, 17 used, written to .../handoff-2.2/sss_top/sss_top_spares.txt
   read_views: sss_top PASS
   read_sdc: sss_top func slow PASS
   read_sdc: sss_top shift fast PASS
   read_gds: sss_top PASS
   spare_list: sss_top_spares.txt, 0 failed
   PASS view accuracy: no check arc optimistic by more than 0.001 ns, clock to output within 0.010 ns, at sss_tile sss_top, slow, typical and fast
   changed masks (5): Metal1 Via1 Metal2 Via2 Metal3
   changed non-mask data (0): none
   PASS held_layers    no layer outside Metal1 Via1 Metal2 Via2 Metal3 changed

The tile's lines and release 2.1's hand-off gave the same PASS lines, with ``0 used`` in both of
release 2.1's spare lists. ``--record`` added the 15 figures of ``sss_top_eco3`` to
``runs/signoff.csv`` and left the rows of both release 2.1 levels as they were.

``--release``
-------------

``signoff run -j 4 signoff/LEVEL.toml --release --out build/signoff-release/LEVEL`` then passed
on all three levels, the first two beside the release run's later stages:

.. code-block:: text

   SIGNOFF PASS sss_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS sss_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS sss_top_eco3: 32 passed; not applicable: rebuilt, faults

Run eco3_03 and the failing cases
---------------------------------

Run eco3_03 routed the final mapping (commit c8f57ab) on clean_15's top before the release run
took it, in 7 minutes beside the release run's tile. ``signoff run --only
frozen,slack,electrical,equiv,structure`` passed those five checks, and ``--only frozen,goals``
read ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=27`` with the five
layout goals passed (the other three goals need figures that the run did not make).

The failing cases of the new checks ran through the Makefile on clean_15's databases (``BUILD``
set to a folder that linked them):

.. code-block:: text

   mask_diff.py rejects a square added on Metal4, a renamed top cell and a missing file, and lists a square added on Metal2, as it must
   check_floorplan.tcl rejects a wire above the top routing layer and a used spare pin off its net, as it must

Not run in clean_16: the failing cases (above, on clean_15's databases), ``make
handoff-check-fails``, ``make view-accuracy-fails`` and ``make flat-timing-fails`` (run in clean_15
on the same release 2.1 files), and the kit's stricter antenna deck.
