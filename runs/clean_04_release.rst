Clean 04: release 1.1
=====================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 TOP_CORES=8`` in a fresh clone of commit
7c39858 with an empty build folder, one pass, nothing changed in the clone while it ran. It took
143 minutes end to end and exited with 0 (the tile's and the top's ``--release`` runs below ran
beside it and slowed it). The clone sat beside the lock folder, so ``lock`` was compared at both
levels this time rather than reading not applicable.

7c39858 changes, against clean_03's 7cce4da, the SDC's drivers and loads for the timing views,
the view accuracy check (``make view-accuracy``, run by ``make handoff``), the tile's directed
map for mutant 31 and the flat timing script's structure. The tile's layout is unchanged, and the
top is rebuilt against the new tile views.

Timing views
------------

The top's ECO repairs hold to a 0.15 ns margin because run top_07 found the tile's fast view
giving a clock-to-output about 0.05 ns later than the tile's netlist. We compared every port of
the tile's views with its netlist and SPEF in OpenSTA (``scripts/view_accuracy.tcl``), with the
views written as in clean_03 from the same tile database (the tile's flow is unchanged, and its
sign-off figures equal clean_03's). Every clock-to-output arc was late, by 0.097 ns on average at
the slow corner (0.104 ns at ``east_out[0]``) and 0.040 ns at the fast corner, both for the
latest and for the earliest arrival.

The cause is the SDC that the views were written with. It put the 20 fF port load on every
output, and ``write_timing_model`` took the arrival at each output with that load and then added
the load's delay again when it built the load table. Written with no driver and no load on any
port, the views give every clock-to-output arc within 2 ps of the netlist at both levels and both
corners. The check now judges that to 10 ps and fails on a slow view given as the fast one
(``make view-accuracy-fails``).

The input setup and hold arcs stay off, and the check reports them without judging them.
``write_timing_model`` sets the SDC's 5% derates aside while it characterizes, so an input's
setup and hold arcs carry no OCV, while the netlist derates its data and clock paths. Timed with
the derates removed on both sides, the tile's input arcs agree within 0.02 ns on average, with a
few ports up to 0.34 ns off (``lane_data[16]`` and ``lane_data[38]`` hold, at the slow corner),
whose cause we did not find. Flat timing of both netlists, which does not use the views, passes
(below).

Sign-off
--------

Both levels passed, in the plain run and with ``--release``::

    SIGNOFF PASS sss_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS sss_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS sss_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS sss_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``--release`` runs are ``signoff run -j 3 signoff/sss_tile.toml --release`` and ``signoff run
-j 4 signoff/sss_top.toml --release`` in the clone, each with its own output folder, on the
databases of the plain run. ``record`` is not applicable in the plain run because it wrote
``runs/signoff.csv``, and passes in the ``--release`` runs.

The top's ECO (``5_2_route.log``)::

    [INFO FLW-0071] closing round 1: 0.102 ns setup, 0.144 ns hold, 4 slew, capacitance and fanout violations, 2 clock drivers over 0.20 ns
    [INFO FLW-0071] closing round 2: 0.091 ns setup, 0.142 ns hold, 1 slew, capacitance and fanout violations, 1 clock drivers over 0.20 ns
    [INFO FLW-0071] after the closing rounds: 0.102 ns setup, 0.148 ns hold, 1 slew, capacitance and fanout violations, 0 clock drivers over 0.20 ns

One violation on the flow's extraction stayed after the last round. Sign-off's electrical check
passed all 19 items on its own extraction, and the step's count names no net, so the net was not
identified.

Own checks
----------

Every own check passed::

    XCHECK PASS
    window_file_share_pct 26.83
    SCAN SHIFT PASS: 2 chains, 3694 flops, lengths 1847 to 1847
    SCAN SHIFT PASS: 8 chains, 17407 flops, lengths 2175 to 2176
    tile_insertion_max_ns                  1.330   limit <= 1.400
    top_insertion_max_ns                   1.841   limit <= 4.600
    stream_insertion_max_ns                1.467   limit <= 1.500
    port_register_offset_max_ns            0.453   limit <= 0.500
    tile_clk_pin_ns g_strip[0].u_tile      1.144   limit <= 1.300
    tile_register_insertion_max_ns         2.474   limit <= 4.600
    tready_clock_to_port_ns                2.563   limit <= 2.800
    func   slow  setup  worst slack    0.102 ns  met
    func   fast  hold   worst slack    0.092 ns  met
    shift  slow  setup  worst slack   13.391 ns  met
    shift  fast  hold   worst slack    0.092 ns  met
    flat_timing: PASS
    read_views: sss_tile PASS
    read_views: sss_top PASS
    read_gds: sss_tile PASS
    read_gds: sss_top PASS
    PASS sss_tile slow: clock to output within 0.010 ns of the netlist (-0.002 ns at mem_address[5] max)
    PASS sss_tile fast: clock to output within 0.010 ns of the netlist (-0.002 ns at mem_address[8] max)
    PASS sss_top slow: clock to output within 0.010 ns of the netlist (+0.007 ns at scan_out[2] max)
    PASS sss_top fast: clock to output within 0.010 ns of the netlist (-0.003 ns at s_axis_tready max)

View accuracy
-------------

``make view-accuracy`` on the hand-off views, netlists and SPEF of this run, under the SDC that
the views are written with (scan_en and test_mode free), every input driven by an
``sg13g2_buf_4`` and every output loaded with 20 fF. A difference is the view's figure less the
netlist's. For inputs, the figure is the latest (setup) or earliest (hold) arrival at the pin that
the block's paths allow, so a positive setup difference and a negative hold difference are
optimistic. The input rows leave out ``rst_n``, ``scan_en`` and ``test_mode``, whose paths carry
the flow mode's multicycle exceptions in the netlist but not in the view.

========  ======  ===================  ===================  ======================  ======================
Level     Corner  Clock to output,     Clock to output,     Input setup, most       Input hold, most
                  latest               earliest             optimistic (mean)       optimistic (mean)
========  ======  ===================  ===================  ======================  ======================
sss_tile  slow    -0.002 ns            -0.002 ns            +0.272 ns (+0.178)      -0.422 ns (-0.129)
sss_tile  fast    -0.002 ns            -0.002 ns            +0.103 ns (+0.073)      -0.158 ns (-0.057)
sss_top   slow    +0.007 ns            +0.006 ns            +0.191 ns (+0.077)      -0.090 ns (-0.055)
sss_top   fast    -0.003 ns            +0.002 ns            +0.062 ns (+0.032)      -0.043 ns (-0.031)
========  ======  ===================  ===================  ======================  ======================

The means include the three test and reset ports. The worst input ports are ``lane_config_valid``
and ``lane_data[16]`` (tile, slow), ``mem_read_data[33]`` and ``lane_data[38]`` (tile, fast),
``s_axis_tdata[108]`` and ``scan_in[0]`` (top, slow), ``s_axis_tdata[108]`` and ``site_ready``
(top, fast).

Hand-off SDC
------------

The func and shift SDC files of both levels contain only SDC commands (no ``source`` and no Tcl
procedure). Each budget is a number against the clock pin of one register of the level's own
netlist (``-reference_pin``): ``u_selector/u_list/g_entry[3].held[20]$_DFF_P_/CLK`` at the top and
``u_row_store/pair[13][9]$_DFF_P_/CLK`` in the tile, both written from the slow corner.

Figures
-------

==============================================  ==================  ==================
Figure                                          clean_03            clean_04
==============================================  ==================  ==================
Tile setup / hold                               +0.046 / +0.068 ns  +0.046 / +0.068 ns
Top setup / hold                                +0.100 / +0.133 ns  +0.102 / +0.147 ns
Top cell area                                   400,041 um2         400,861 um2
Top wire length                                 2,590,010 um        2,624,010 um
Top IR drop                                     0.207%              0.203%
Block power (typical)                           138.86 mW           138.85 mW
Flat func setup / hold                          +0.100 / +0.092 ns  +0.102 / +0.092 ns
Flat shift setup / hold                         +12.893 / +0.092    +13.391 / +0.092
Stream port registers' insertion                1.409 ns            1.467 ns
clk pin to ``s_axis_tready``                    2.768 ns            2.563 ns
Port registers from the mean                    0.463 ns            0.453 ns
Top tree to tile pins, largest                  1.060 ns            1.144 ns
Tile registers' insertion, largest              2.390 ns            2.474 ns
Tile view clock-to-output, fast, largest        +0.042 ns           -0.002 ns
``--release``                                   not run             PASS at both levels
==============================================  ==================  ==================

The clean_03 view figure comes from views written as in clean_03 from the same tile database (see
Timing views). The top changed because its flow times the tiles with the new views: the tiles'
outputs now arrive up to 0.1 ns earlier at the slow corner, so the top's hold repair and its
placement differ.

``runs/clean_04_tile_final.png`` and ``runs/clean_04_top_final.png`` are ``make tile-picture`` and
``make top-picture`` on the final databases, scaled down.

Not done
--------

- The view accuracy check compares each level's views with its own netlist. The top's netlist
  times the tiles by their views, so the top's figures do not include the tile views' error. The
  clock pin's transition is 0 in both sessions, whereas the chip drives ``clk`` through its tree,
  and the views' arcs do not follow that transition.
- The cause of the ``lane_data[16]`` and ``lane_data[38]`` hold differences without derates was not
  found.
- No run timed the block against the kit's Liberty revision 0.1.4.
