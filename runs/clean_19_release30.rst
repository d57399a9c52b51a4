Run clean_19: third release run of release 3.0
===============================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 4f8851f (in a folder beside
the locked files) with an empty build folder and the Makefile's defaults (8 threads). It started
at 11:58 and shared the machine with run clean_18 and run T9 for its first 90 minutes. Against
clean_18 the commit adds the port balance's correction on the routed design (run T9).

.. code-block:: text

   SIGNOFF PASS sss_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sss_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The tile, built again, came out as clean_18's, with the same closing rounds (-0.034 ns, then +0.119 ns setup) and the
same sign-off figures. The top's ECO read the same figures as run T9 at every step (46 pads
before routing, 12 changed in the first repair round, closing round 2 at +0.117 / +0.017 ns), and
its clock report gives T9's figures.

======================================  =========================  =========================
Figure                                  ``sss_tile``               ``sss_top``
======================================  =========================  =========================
Sign-off                                PASS (28 checks)           PASS (30 checks)
Setup / hold, sign-off                  +0.119 / +0.080 ns         +0.117 / +0.024 ns
Clock pin slew                          136.1 ps                   123.7 ps
IR drop                                 0.098%                     0.355%
Power, typical corner, workload         23.24 mW (strip 3)         123.10 mW (goal 140.0 mW)
Placed cells                            32,436                     27,941
Mutants, control mutants                100% / 90%                 96.7% / 80.0%
Lines, branches covered                 100% / 100%                100% / 100%
Scan shift                              2 chains of 1,867          8 chains of 2,205 to 2,206
======================================  =========================  =========================

Power
-----

Sign-off's power check (workload run, typical corner) against release 2.2's (run power_01). The 3.0 columns are ``make power-breakdown`` on
this run's sign-off (``build/power/sss_tile.rst`` and ``sss_top.rst``). At the top the tiles'
row is four times the tile run's figure.

================================  ============  ============  ============  ============
Kind (mW)                         Tile 2.2      Tile 3.0      Top 2.2       Top 3.0
================================  ============  ============  ============  ============
clock tree buffers and inverters  7.055         4.881         14.194        11.965
clock gates                       5.362         5.912         2.015         2.015
flip-flops                        12.993        8.541         5.988         5.979
window file flip-flops            0.390         0.227         n/a           n/a
window file and read muxes        3.066         1.593         n/a           n/a
repair and hold buffers           0.488         0.623         1.185         1.204
other logic                       1.215         1.224         0.359         0.309
SRAMs                             n/a           n/a           7.911         7.911
spare cells                       0.239         0.240         0.651         0.650
tie, fill, decap and antenna      not listed    0.000         not listed    0.100
tiles                             n/a           n/a           123.235       92.966
total                             30.809        23.242        155.639       123.100
================================  ============  ============  ============  ============

Release 2.2's columns are clean_16's with strip 0, as run power_01 gives them; its top reads
155.924 mW with every tile at strip 3, the baseline. The top is 21.1% below that baseline and under
the 140.0 mW goal (sign-off's ``goals`` check passed). The tile's strips read 23.194, 22.860,
22.992 and 23.242 mW in 3.0, against 30.809, 30.344, 30.499 and 30.880 mW in 2.2 (run power_01). The top's own
cells and SRAMs fell from 32.4 to 30.1 mW, nearly all in its clock tree.

By unit, release 3.0's tile reads as below (``build/power/sss_tile.rst``; clock gates and their
clones count in the unit that holds them). Release 2.2 has no breakdown by unit in the records,
only by kind and by register group (run power_01), so the two releases are compared by kind
alone.

==========================  ======  ======
Unit, tile 3.0              Cells   mW
==========================  ======  ======
(cells of no module)        3,279   5.764
u_mask/u_line_buffer        4,175   3.485
u_mask/u_hazard             6,538   2.879
u_mask/u_window_file        9,725   2.123
u_mask/u_front_gate         455     2.120
u_score                     3,371   1.516
u_row_store                 1,350   1.407
other units                 3,543   3.948
total                       32,436  23.242
==========================  ======  ======

The SRAMs read 7.911 mW at both releases, since the wrapper and the schedule are release 2.2's.
Their access counts were taken in run power_01 on the same workload (each SRAM 2,052 writes and
2,028 reads over 17,905 cycles), and were not counted again on this run.

Worst paths
-----------

Sign-off, func mode, setup at the slow corner and hold at the fast corner:

.. code-block:: text

   sss_tile setup  +0.119  first_step/Q -> u_mask/u_front_gate/u_gate_clone127/GATE
                   +0.132  first_step/Q -> u_mask/u_front_gate/u_gate_clone146/GATE
                   +0.132  first_step/Q -> u_mask/u_front_gate/u_gate_clone145/GATE
   sss_tile hold   +0.080  u_config/slope_threshold[9]/Q -> u_mask/u_hazard/terms_hold[62]/SCD
                   +0.081  u_config/slope_threshold[4]/Q -> u_mask/u_hazard/cell_terms[74]/SCD
                   +0.081  u_mask/u_dilation/row_outside[8]/Q -> u_mask/u_line_buffer/line[397]/SCD
   sss_top setup   +0.117  u_ingest/beat_tlast/Q -> g_strip[0].u_lane/u_gate_data/u_gate_clone3_twin1/GATE
                   +0.117  u_ingest/beat_tlast/Q -> g_strip[0].u_lane/u_gate_data/u_gate/GATE
                   +0.118  u_ingest/beat_tlast/Q -> g_strip[0].u_lane/u_gate_data/u_gate_clone1/GATE
   sss_top hold    +0.024  u_ingest/s_axis_tready/Q -> s_axis_tready (output)
                   +0.099  u_ingest/s_axis_tready/Q -> u_ingest/beat_tdata[85]/SCD
                   +0.144  spare_57_flop/Q -> g_strip[0].u_tile/scan_in[1]

The project's checks:

- ``make xcheck``: ``XCHECK PASS``. ``make window-share``: 25.56%. ``make power-strips``: 23.194,
  22.860, 22.992 and 23.242 mW, and the top at 123.100 mW with every tile at strip 3.
- ``make tile-clock``: 1.757 ns against 1.8 ns.
- ``make top-clock``: PASS.

.. code-block:: text

   top_insertion_mean_ns                  1.700
   stream_insertion_max_ns                1.414   limit <= 1.500
   port_register_offset_max_ns            0.427   limit <= 0.500
   tready_clock_to_port_ns                2.009   limit <= 2.500
   clock_report: PASS

- ``make flat-timing``: setup +0.117 ns (func) and 13.221 ns (shift), hold +0.024 ns, and 600 tile
  input pins within their budgets in each mode and corner (the earliest ``lane_data`` pin at
  -0.313 ns against -0.40 ns).
- The hand-off: both spare lists read back (0 failed), both LEF files equal release 2.2's pins
  (``make lef-pins``: 287 and 222 pins), and view accuracy passed at the slow, typical and fast
  corners.

The run ended with exit status 0 at 15:45, after 227 minutes, with nothing in ``build/failed``.
``signoff run -j N signoff/NAME.toml --release --out build/signoff-release/NAME`` on its build
then passed on both levels (the top's ``record`` check compared 17 figures with this run's):

.. code-block:: text

   SIGNOFF PASS sss_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS sss_top: 31 passed; not applicable: frozen, rebuilt, faults

``runs/signoff.csv`` is this run's ``--record``. ``runs/clean_19_top.png`` is its routed top
(``make top-picture`` at ``6_final``); its tile is clean_18's (``runs/clean_18_tile.png``).

Still open: the worst hold is the ``s_axis_tready`` output at +0.024 ns, since its register gets
2 of the 4 pads that its 0.10 ns target wants below the stream limit. The distance check of the
spare cells was not run.
