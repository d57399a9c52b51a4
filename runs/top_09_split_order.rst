Run top_09: the clock split ahead of the repairs, and one Liberty for every timing
==================================================================================

Date 2026-12-24. Flow of commit 68ff981 on the top's routing stage only: the top's global route
of run top_07 (tile of run tile_08, tile views written from the kit's Liberty revision 0.1.4, as
under top_07 and top_08), detailed routing and the ECO again, 8 threads. Checked with
``signoff run --only slack,electrical,clocks`` and ``make flat-timing`` against the tile's sign-off
netlist and SPEF of run tile_08; not a full sign-off.

Change
------

- The clock split of the ECO's later rounds runs at the start of each round, on the extraction,
  and the database is extracted again after a split, ahead of the repairs (run top_08 split at
  the end of a round, after its setup repair).
- The electrical step reads fanout from the violator list too, and moves the half of a net's
  loads farthest from its driver behind an ``sg13g2_buf_4``. On top_08's routed database with
  sign-off's slow SPEF it took ``fanout10785`` (9 loads, limit 8) to no fanout violation.

The ECO's log (``5_2_route.log``)::

    [INFO FLW-0060] 119 clock drivers split for fanout or slew (twin)
    [INFO FLW-0082] electrical pass 1: sg13g2_buf_4 on g_strip[0].mem_address[8] (1.28 of the limit)
    [INFO FLW-0082] electrical pass 1: sg13g2_buf_4 on g_strip[2].mem_address[8] (1.27 of the limit)
    [INFO FLW-0060] 22 clock drivers split for fanout or slew (twin_2_)
    [INFO FLW-0071] closing round 1: 0.058 ns setup, 0.115 ns hold, 0 slew, capacitance and fanout violations, 0 clock drivers over 0.20 ns

The routing stage took 20.6 minutes, against 35.2 for top_08, since no closing round was needed.

Sign-off and flat timing
------------------------

::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row sss_top:electrical:*: remove the row
    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row sss_top:slack:*: remove the row
    PASS  clocks       10 of 10 items passed
    figures: period_ns=8.695 setup_slack_ns=0.058171 hold_slack_ns=0.11507

    func   slow  setup  worst slack    0.058 ns  met
    func   fast  hold   worst slack    0.092 ns  met
    shift  slow  setup  worst slack   12.902 ns  met
    shift  fast  hold   worst slack    0.092 ns  met
    flat_timing: PASS

Both failures are the pending rows of top_08 that no longer match a miss.

====================================  ===========  ===========
Figure                                top_08       top_09
====================================  ===========  ===========
Sign-off setup, func, slow (ns)       -0.189       +0.058
Sign-off hold, fast (ns)              +0.115       +0.115
Fanout over 8                         1 pin        none
Clock pin slew                        pass         pass
Flat setup, func, slow (ns)           -0.189 [1]   +0.058
Flat hold, fast (ns)                  +0.092 [1]   +0.092
====================================  ===========  ===========

[1] With the flow's Liberty (below). With the kit's revision 0.1.4, flat timing of top_08 read
-0.371 ns setup and +0.049 ns hold.

The Liberty that the checks read
--------------------------------

Flat timing of top_08 read -0.371 ns on the path where sign-off read -0.189 ns
(``u_phase/step_count[2]`` to the enable of ``g_strip[1].u_lane/u_gate_data/u_gate_clone7``).
Every stage of the path differed a little. The same path in OpenSTA and in OpenROAD, from the
netlist or the database, with one corner or two, and with the delay calculator set to prima,
read -0.371 ns each time. Sign-off's timing script reads the standard cells from the flow's
platform folder (revision 0.1.3 of the Liberty), as the flow does, while the project's scripts
read the kit's own lib folder (revision 0.1.4, 1,810 changed table rows in the slow file). With
the flow's revision, flat timing of top_08 read -0.189 ns, as sign-off did. The project's timing
scripts now read the flow's revision (``scripts/cell_liberty.tcl``, commit 18bc2af). The tile's
views change with it: the fast view's ``clk`` to ``mem_write_data[8]`` falls from 0.788 to
0.773 ns at the smallest load. Run top_09 still used the views of revision 0.1.4; the clean run
rebuilds them.
