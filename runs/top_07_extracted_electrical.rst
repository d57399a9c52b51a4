Run top_07: slew and capacitance repaired from the extraction
=============================================================

Date 2026-12-24. Both levels rebuilt from an empty build folder on commit b67c5e9 (tile at
``NUM_CORES=8``, 27 minutes to GDS; top at ``TOP_CORES=8``), the top's ECO with
``flow/common/electrical_repair.tcl`` as committed in 25ea718, before that commit's later parts
(net lookup through sta, clock split on the extraction in later rounds, hold margin 0.15 ns).
The tile is ``tile_08`` in the table of runs.

Cause
-----

In run clean_01 the top failed sign-off on 18 selector pins at up to 3.186 ns of slew and 6
selector buffers at up to 767 fF. ``repair_design`` judges each net on its own placement estimate
(EST-0027), which reads these long routed nets short, so a 30% margin and closing rounds did not
reach them. The new step lists the violators from ``report_check_types -max_slew
-max_capacitance -violators`` on the ECO's extraction and sizes up each net's driver to a drive
that covers the net by 1.4 times, or buffers the net where the driver cannot be sized. An edit
before ``repair_design`` stopped the resizer with EST-0104 (first attempt of this run), so the step
runs last before each ECO route.

The ECO's own log::

    [INFO FLW-0083] electrical pass 1: 15 nets over a limit, 12 drivers sized up, 0 buffers added, 3 clock or dont_touch nets left
    [INFO FLW-0081] electrical pass 1: u_selector/place10009 sg13g2_buf_4 to sg13g2_buf_8 (1.01 of the limit on u_selector/net10008)
    [INFO FLW-0071] closing round 1: 0.246 ns setup, 0.082 ns hold, 2 slew and capacitance violations

The two nets "left" were not clock or dont_touch nets: the step looked them up in the database by
sta's spelling of ``g_strip[2].mem_address[8]``, which the database escapes, and took the missing
net for one to leave. The lookup now goes through ``sta::sta_to_db_net``, and a net without a
database net stops the step.

Sign-off (``make signoff-tile``, ``make signoff-top``)
-------------------------------------------------------

=========================  =====================  =====================
Figure                     clean_01               top_07
=========================  =====================  =====================
sss_tile verdict           PASS                   PASS (same figures)
sss_top verdict            FAIL electrical        FAIL clocks, electrical open
top setup (func, slow)     +0.113 ns              +0.246 ns
top hold                   +0.082 ns              +0.082 ns
selector slew / cap        18 pins / 6 drivers    0 / 0
SRAM A_ADDR[8] slew        met                    0.756 ns (limit 0.595), 2 pins
clock pin slew (typical)   met                    151.4 ps (limit 150), 4 pins
flat func setup (slow)     -0.083 ns              -0.011 ns
flat func hold (fast)      -0.018 ns              -0.018 ns
flat shift                 met                    met (+12.770, +0.008 ns)
=========================  =====================  =====================

Sign-off's lines::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst g_strip[2].u_memory/u_macro/A_ADDR[8] 0.7563 ns (at most 0.5952), g_strip[0].u_memory/u_macro/A_ADDR[8] 0.754 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 151.4 ps (at most 150), g_strip[3].u_lane/lane_data[45]$_DFF_P_/CLK; 4 of 2631 pins over

The clock pins hang on a gate clone with four registers, which read 0.252 ns at the slow corner
on the ECO's extraction; the ECO's clock split had judged it on the placement estimate, before the
first extraction, against its 0.2 ns limit. The split now runs again on the extraction at the end
of every later round, and the closing rounds also count clock drivers over the limit.

Flat timing
-----------

``make flat-timing`` on both sign-off netlists and SPEF files: func setup -0.011 ns at the slow
corner (clock gate enable of ``u_selector/u_list`` entry 1 from ``u_selector/insert_entry[14]``,
TNS -0.038 ns), func hold -0.018 ns at the fast corner (tile 2's ``write_data[8]`` into SRAM 2's
``A_DIN[8]``, TNS -0.054 ns); shift met. The reset paths of clean_01 are met in this run (removal
inside tile 0 +0.362 ns, recovery into ``u_ingest/ready`` +4.367 ns).

The hold path, timed on the top with the tile's fast view and on the flat netlist with the same
extraction (scripts in an uncommitted probe, OpenSTA at the fast corner): the view gives 0.778 ns
from the tile's clk pin to ``mem_write_data[8]``, the netlist 0.727 ns; the top therefore reads
+0.042 ns where flat timing reads -0.018 ns. Removing the SDC's derates before
``write_timing_model`` left the view unchanged, and a 30 ps transition on clk made it 11 ps later.
The cause inside ``write_timing_model`` was not found; the top's ECO hold margin is raised from
0.08 to 0.15 ns to cover the 0.05 ns found here. The flat setup miss was not analysed.

Layout
------

``runs/top_07_final.png`` and ``runs/top_08_final.png`` (``make top-picture`` on 6_final of each
run, scaled to 1,200 pixels wide).

Not done
--------

The ECO with the mended lookup, the split on the extraction and the 0.15 ns hold margin was started
on the routed top of this run, but not signed off at the time of this record.

Run top_08: the ECO again, with the mended lookup
-------------------------------------------------

The routing stage of the top was run again from top_07's global route with the flow of c9e4300
(net lookup through sta, clock split on the extraction in later rounds, hold margin 0.15 ns), and
checked with ``signoff run --only slack,electrical,clocks`` (not a full sign-off). The ECO's log::

    [INFO FLW-0082] electrical pass 1: sg13g2_buf_4 on g_strip[0].mem_address[8] (1.28 of the limit)
    [INFO FLW-0082] electrical pass 1: sg13g2_buf_4 on g_strip[2].mem_address[8] (1.27 of the limit)
    [INFO FLW-0060] 22 clock drivers split for fanout or slew (twin_2_)
    [INFO FLW-0071] closing round 1: 0.127 ns setup, 0.115 ns hold, 0 slew and capacitance violations, 1 clock drivers over 0.20 ns
    [INFO FLW-0071] closing round 2: -0.134 ns setup, 0.115 ns hold, 0 slew and capacitance violations, 1 clock drivers over 0.20 ns

and its last extraction read -0.189 ns setup. Sign-off's lines::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst fanout10785/X 9 (at most 8)
    fail setup/func/slow_1p08V_125C: -0.18915 ns (at least 0), u_phase/step_count[2]$_DFF_PN0_/Q to g_strip[1].u_lane/u_gate_data/u_gate_clone7/GATE; 4 of 6844 endpoints miss, by 0.739 ns in all

Clock pin slew and the SRAM pins now pass, and hold is +0.115 ns. The split at the end of a round
comes after that round's setup repair, so the gate clones it adds are timed for the first time by
the next extraction; two late splits took setup from +0.127 to -0.189 ns at four gate enables. The
next step is to split on the extraction at the start of a round, ahead of the repairs (which needs
the EST-0104 order solved: a fresh estimate and the extraction read again after the split), and to
repair fanout from the violator list as slew and capacitance are.
