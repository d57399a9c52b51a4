Clean 01: make signoff from a clean checkout
=============================================

``make signoff NUM_CORES=6 TOP_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty
build folder, started at commit 26b6604.

The run did not go through in one pass, and the clone was moved forward while it ran:

- The first pass put ORFS under the target's parallel make, and the top's flow stopped after its
  floorplan (``No rule to make target 2_1_floorplan.sdc``). ORFS is now called with ``-j 1``
  (9718ef3).
- A probe of the tile of that pass showed 8,742 Metal2 minimum-area markers in sign-off's routing
  check, because the ECO extracted the database in place (``tile_07_budget_eco.rst``). The ECO now
  extracts in a session of its own (226c92a). The tile's routing stage and everything after it,
  and the whole top, were built again: ``make signoff`` was run again in the same clone, where the
  tile's earlier stages were up to date.
- The tile's first sign-off of that pass failed only on the pending row of its old hold miss
  (``nothing fails under the pending row sss_tile:slack:hold/*: remove the row``). The sign-off
  rows were removed from the pending list (45f7886) and ``make signoff-tile`` was run again before
  the top's sign-off began.

Each change reached the clone before the stage that reads it, so the databases are those of the
flow at 226c92a, with ``signoff/pending`` of 45f7886. The ``make signoff`` target itself exited with
an error, because of the tile's first sign-off run and the top's electrical miss.

Sign-off
--------

::

    SIGNOFF PASS sss_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF FAIL sss_top (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults, record
    FAIL  electrical   11 of 19 items passed
          fail slew/func/slow_1p08V_125C: 18 pins over; worst u_selector/g_lane[2].u_charge/_2789_/A
          3.186 ns (at most 2.507), u_selector/g_lane[2].u_charge/_2788_/A2 3.185 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_selector/place10009/X 767.3 fF
          (at most 600), u_selector/place10004/X 753.1 fF (at most 600)

``lock`` reads not applicable in the clone, which has no lock folder beside it; CI compares the
lock. ``record`` reads not applicable, since the run wrote its figures (``runs/signoff.csv``).
``signoff run --release`` on the same databases, each with its own ``--out``::

    SIGNOFF PASS sss_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL sss_top (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults

Both release runs compared their figures with ``runs/signoff.csv`` and passed the record check.

=============================  ==================  ==================
Figure                         sss_tile            sss_top
=============================  ==================  ==================
setup, func, slow corner       +0.046 ns           +0.113 ns
hold, fast corner              +0.068 ns           +0.082 ns
DRC (kit deck), LVS            0, pass             0, pass
antennas                       pass                pass
IR drop                        0.094%              0.168%
clock-pin slew, typical        147.7 ps            147.6 ps
port registers from the mean   0.103 ns            0.488 ns
cell area                      487,154 um2         394,191 um2
placed cells                   29,398              25,869
synthesized cells              22,513              17,850
power (workload)               27.7 mW             139.0 mW
mutants, all and control       96.7%, 85.0%        96.7%, 80.0%
coverage, lines and branches   100%, 100%          100%, 100%
last record after last beat    2,437 cycles        2,437 cycles
=============================  ==================  ==================

The top's electrical miss is on long selector nets that the ECO repaired to the bare limits of
slew and capacitance on estimates, and that detailed routing then lengthened. Its timing,
antennas, DRC, LVS, IR drop, clocks and the levels check pass.

Project checks
--------------

``make checks`` (same run)::

    XCHECK PASS                                       (4509 cycles, 4 records)
    window_file_share_pct 26.83                        window_share: PASS
    SCAN SHIFT PASS: 2 chains, 3694 flops, lengths 1847 to 1847          (tile)
    SCAN SHIFT PASS: 8 chains, 17407 flops, lengths 2175 to 2176         (top with the tiles)
    tile_insertion_max_ns                  1.340   limit <= 1.400        clock_report: PASS
    stream_insertion_max_ns                1.454   limit <= 1.500
    port_register_offset_max_ns            0.477   limit <= 0.500
    tile_clk_pin_ns g_strip[0].u_tile      1.147   limit <= 1.300
    top_insertion_max_ns                   1.893   limit <= 4.600
    tile_register_insertion_max_ns         2.487   limit <= 4.600
    tready_clock_to_port_ns                2.634   limit <= 2.800        clock_report: PASS
    func   slow  setup  worst slack   -0.083 ns  VIOLATED
    func   fast  hold   worst slack   -0.018 ns  VIOLATED
    shift  slow  setup  worst slack   12.660 ns  met
    shift  fast  hold   worst slack    0.006 ns  met
    flat_timing: FAIL 2 run(s) violated or did not run

The flat setup miss is a recovery check from the top's ``u_reset/second_stage`` into
``u_ingest/ready``, and the flat hold miss a removal check inside tile 0, from its
``u_reset/reset_register`` into ``u_forward/pair_count[4]``. Both are reset paths, which the
levels time apart from each other (the top by the tile's views, the tile from a ``sg13g2_buf_4``
model on its clk port); neither was repaired in this run.

``make handoff`` (same run) wrote every view of both levels to ``build/handoff`` and read each
back: ``read_views`` PASS, ``read_sdc`` PASS in func and shift, ``read_gds`` PASS, at both
levels.

Layout
------

``runs/clean_top_final.png`` and ``runs/clean_tile_final.png`` (``make top-picture`` and
``make tile-picture`` on 6_final).

Follow-up ECO on the routed top
-------------------------------

The top's routing stage was run again from the same global route with the ECO of 768addd
(slew and capacitance repaired with a 30% margin, closing rounds while the extraction reads a
violation), in ``build/flow_top_eco2`` of the clone. Setup and hold improved, the electrical
count did not::

    [INFO FLW-0071] closing round 1: 0.188 ns setup, 0.082 ns hold, 10 slew and capacitance violations
    [INFO FLW-0071] closing round 2: 0.188 ns setup, 0.082 ns hold, 10 slew and capacitance violations

``repair_design`` judges each net on its own estimate, not on the extraction that sta reads, and
finds these nets within limits. This database was not signed off. The next step is a repair that
takes its list of drivers from the extraction (``report_check_types -max_slew -max_capacitance
-violators``) and sizes up or buffers them directly.
