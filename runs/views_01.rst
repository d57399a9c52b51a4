Views 01: hand-off views judged under derates
=============================================

We wrote the Liberty views, abstract LEF and netlists of both levels again from clean_05's routed
databases (release 1.2's tile and release 1.1's top) with the current ``scripts/write_views.tcl``,
one corner a session, and judged them with the new ``make view-accuracy`` against the netlists
and sign-off's SPEF of the same run. This was done twice, with the platform's standard-cell
Liberty (0.1.3, ``SSS_CELL_LIBERTY=platform``) and with the kit's (0.1.4, ``SSS_CELL_LIBERTY=kit``),
each for views and netlist alike. No flow step and no sign-off run was repeated.

What the view writer does with derates
--------------------------------------

``write_timing_model`` moves the SDC's port delays, port loads, derates and clock insertion aside
while it writes a view, so every arc is underated. A check arc is the margin of the worst path
from the input, data delay less capture clock latency plus the library setup time (for hold the
reverse), taken over all endpoints and exceptions alike. A small wrapper around a view showed how
a parent treats it::

    none        min input_slack 1.123e-09 output_arrival 1.559e-09
    cell_delay  min input_slack 1.123e-09 output_arrival 1.481e-09
    cell_check  min input_slack 1.067e-09 output_arrival 1.481e-09

The SDC's ``-cell_delay`` and ``-net_delay`` derates scale the block's clock-to-output arcs and
leave its setup and hold arcs alone, and only ``-cell_check`` would reach them. The clock-to-output
arcs are therefore right without derates, and the check arcs must carry the derates themselves.
``write_views.tcl`` now times each input's margins again with the derates in force (setup behind
an ``sg13g2_buf_4``, hold with an ideal transition) and writes them into the view. With an ideal
clock a parent subtracts the block's ``max_clock_tree_path`` from a hold check, and with the
propagated clock that sign-off uses it does not, so the judgement runs with propagated clocks.

The lane_data[16] hold arc
--------------------------

The tile's view was not wrong at ``lane_data[16]``. The plain netlist left out the antenna
diodes, while the SPEF names their pins, and OpenSTA then drops the part of each such net's
parasitics beyond the missing pin. In release 1.2's hand-off 413 SPEF warnings went with it::

    Warning 1648: .../sss_tile_slow.spef line 1206911, instance ANTENNA_65:A not found.
    FAIL spef_read          sss_tile_slow.spef, 413 warnings

``input3658`` drives ``lane_data[16]`` into ``u_config/roughness_threshold[0]``, and its net
carries ``ANTENNA_58``. From the netlist its load read 0.04 pF and its delay 0.27 ns. From the
database, with the diode, the load is 0.10 pF and the delay 0.50 ns, which is what the view had
been written from. The reference was early, and the view looked 0.31 ns optimistic in hold. The
netlist now keeps the diodes, and ``read_sdc.tcl`` and the view writer fail on any SPEF object
that the netlist lacks.

Earliest clock to output with the kit's Liberty
-----------------------------------------------

The kit's Liberty gives smaller pin capacitances for min delays, so each output's earliest path
runs up to 2% ahead of its latest, while the view holds the latest only::

    FAIL sss_top slow: site_valid output_min rise off by +0.109 ns, more than 0.010 ns (netlist 2.762, view 2.871)

The view writer now writes such an arc twice, latest and earliest, under the conditions ``clk`` and
``!clk``. OpenSTA keeps two arcs between one pair of pins only under different conditions, and
nothing holds ``clk`` constant. With the platform's Liberty two tile arcs at the slow corner
qualify and the figures do not move.

Results
-------

Largest optimism of any port and edge, in ns (positive is optimistic, setup includes recovery
and hold includes removal). Before is release 1.2's hand-off views, and for the kit release 1.2's
``write_views.tcl`` run with the kit's Liberty. The netlist side has the diodes in both columns.

=========  ==========  ======  ========  ========  ========  ========  =================  =================
Liberty    Level       Corner  Setup     Setup     Hold      Hold      Clock to output,   Clock to output,
                               before    after     before    after     earliest before    earliest after
=========  ==========  ======  ========  ========  ========  ========  =================  =================
platform   sss_tile    slow    +0.420    0.000     +0.202    -0.013    0.000              0.000
platform   sss_tile    fast    +0.152    0.000     +0.088    -0.003    0.000              0.000
platform   sss_top     slow    +0.640    0.000     +0.133    -0.014    0.000              0.000
platform   sss_top     fast    +0.234    0.000     +0.055    0.000     0.000              0.000
kit        sss_tile    slow    +0.422    0.000     +0.202    -0.013    +0.064             0.000
kit        sss_tile    fast    +0.155    0.000     +0.088    -0.003    +0.040             0.000
kit        sss_top     slow    +0.646    0.000     +0.133    -0.014    +0.109             0.000
kit        sss_top     fast    +0.238    0.000     +0.056    0.000     +0.077             0.000
=========  ==========  ======  ========  ========  ========  ========  =================  =================

After the change, the largest pessimism is 0.068 ns in hold (top, slow, ``s_axis_tdata[108]``)
from the ideal transition of the hold margins, and setup is exact to 1 ps. The latest clock to
output reads up to 3 ps early in either version (``status_busy``), within the 10 ps limit: the
view's load table takes the external load as a lumped capacitance. Both Liberty revisions end in::

    PASS view accuracy: no check arc optimistic by more than 0.001 ns, clock to output within 0.010 ns, at sss_tile sss_top, slow and fast

Release 1.2's top (ECO 1's database with its own sign-off SPEF, the new tile views inside) passes
the same way, with 102 clock-to-output arcs since ``site_data[48:50]`` are driven there. ``make
handoff-check`` on complete hand-off folders of these views (typical views included, GDS, SDC and
chain files copied from release 1.2's hand-off) passes at both levels with either Liberty::

    read_views: sss_tile PASS
    read_sdc: sss_top func PASS
    read_gds: sss_top PASS

``make view-accuracy-fails`` fails on the slow view given as the fast one, on a ``lane_data[16]``
hold arc set to -5 ns (optimistic by 3.989 ns) and on a missing fast SPEF, as it must.

Antenna areas
-------------

Each abstract LEF now gives every signal pin its gate and diffusion area (tile: 160 pins with
gate area, 139 with diffusion; top: 144 and 90), and ``lef_antenna.py`` reads the file back.
We read clean_05's routed top (its DEF) once with release 1.2's tile LEF and once with the new
one and ran ``check_antennas``::

    release 1.2 tile LEF:  Found 0 net violations.
    new tile LEF:          Found 3 net violations.
      Net: net11348
        Pin:   g_strip\[0\].u_tile/east_in[3] (sss_tile)
          Layer: Metal3
            Cumulative area ratio: 1162.91
            Required ratio:  200.00 (Cumulative area) (VIOLATED)

``lef_antenna.py`` stops on a LEF that already holds antenna lines (``pin clk is not in the form
that write_abstract_lef gives``) and on one without ``east_in[0]`` (``has no pin east_in[0]``).
``net11348`` runs from ``wire11349`` to the tile pin alone. With the old LEF it reached no gate and
was skipped. ``tile_antennas.tcl`` puts a diode beside every tile input pin before global route,
but a repeater added later left this stretch without one.

Not checked
-----------

- No flow or sign-off run used the new views. The top's next build reads the tile's LEF with its
  antenna areas, and whether its antenna repair clears the three nets above is open.
- The three violations were not analysed for the checker's treatment of the driver's diffusion.
- The check arcs are single values, so a parent driver slower than ``sg13g2_buf_4`` can still make
  a setup arc optimistic.
- Other timers may read the ``clk`` and ``!clk`` arc pairs as state-dependent arcs and keep only
  the latest delay.
- The typical views were written and read back but are not judged.
- CI's placement-stage views were written once (tile, slow corner, 23 s) and not judged.
