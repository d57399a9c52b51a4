Run clean_17: first release run of release 3.0
==============================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 5836767 (in a folder beside
the locked files, so that sign-off's ``lock`` check compared them) with an empty build folder and
the Makefile's defaults (8 threads): 159 minutes, exit status 2. The tile was signed off, and
``--release`` passed on it. The top was not: its sign-off failed one item of a stale
configuration entry, and three of the project's own checks failed (below). Release 3.0 is not
signed off by this run.

.. code-block:: text

   SIGNOFF PASS sss_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF FAIL sss_top (not signed off): 29 passed; failed: structure; not applicable: frozen, rebuilt, faults, record
   failed: checks signoff-top

The tile
--------

The tile is run r30b's, built again from synthesis at 8 threads with the same result: the ECO's
closing rounds read the same figures (-0.115 ns, then +0.103 ns setup), the wire order repair
found no split net, and sign-off's figures are r30b's:

.. code-block:: text

   figures: synth_cells=23808 placed_cells=32359 cell_area_um2=5.3179e+05 power_mw=23.19
            setup_slack_ns=0.103306 hold_slack_ns=0.059768 clock_slew_ps=135.5 ir_drop_pct=0.0988
            mutants_percent=100 lines_percent=100 branches_percent=100 drc_violations=0

``signoff run -j 4 signoff/sss_tile.toml --release --out build/signoff-release/sss_tile`` then
passed beside the run's later stages:

.. code-block:: text

   SIGNOFF PASS sss_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The tile's own checks passed: four-state (``XCHECK PASS``, 4,509 cycles), window file share
25.61%, scan shift (2 chains of 1,867 flops), and the clock report (1.071 to 1.735 ns against the
1.8 ns allocation).

Power
-----

``make power-report`` (sign-off's power check, workload run, typical corner):

.. code-block:: text

   strip 0 power_mw 23.1461 clock 10.871 sequential 8.843 combinational 3.432
   strip 1 power_mw 22.8027 clock 10.871 sequential 8.641 combinational 3.290
   strip 2 power_mw 22.9342 clock 10.871 sequential 8.743 combinational 3.320
   strip 3 power_mw 23.1905 clock 10.871 sequential 8.904 combinational 3.416
   top with strip 3 power_mw 123.377 macro 100.674 clock 14.756

The top takes 123.377 mW with every tile at strip 3, against 155.924 mW for release 2.2 measured
the same way (run power_01): 20.9% less, and under the 140.0 mW goal, which sign-off's ``goals``
check passed (``power_mw pass 123.38 (at most 140)``). The tile's breakdown
(``build/power/sss_tile.rst``) puts the front end's own gate and its 454 clones at 2.121 mW and the
line buffer at 3.491 mW; the tile's clock network is 46.9% of its power.

The top
-------

The top's flow ran with the wire order repair (no split net) and its ECO ended with
``after the closing rounds: 0.041 ns setup, 0.120 ns hold, 0 slew, capacitance and fanout
violations``. Sign-off:

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail listed: 1 [[allow]] names that match no finding: constant_output site_data[35]
   figures: power_mw=123.38 setup_slack_ns=0.040879 hold_slack_ns=0.108911 ir_drop_pct=0.140
            placed_cells=28289 clock_slew_ps=124.1 mutants_percent=96.67 control_mutants_percent=80

``site_data[35]`` was a constant output of release 2.1, and ECO 3, which release 3.0 carries in
its RTL, drives it. Commit bc15ce8 takes it off the allow list, and sign-off of the same build
at that commit (``signoff run -j 6 signoff/sss_top.toml --record --out build/signoff-rerun/sss_top``,
in a second clone sharing the build folder) passed, with the same figures:

.. code-block:: text

   SIGNOFF PASS sss_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``--release`` was not run on the top, since the project's checks below failed on this build.
``--record`` wrote both levels' figures of this run to ``runs/signoff.csv``.

The project's checks that failed:

- ``make top-clock``: ``stream_insertion_max_ns 1.519 limit <= 1.500 MISS``, against the 1.5 ns
  of the requirements for the map stream's port registers. Four registers behind
  ``u_ingest/u_gate_beat/u_gate_clone1`` reached 1.511 to 1.519 ns: the port balance gave that
  clone three pads, counted at 0.08 ns each from 1.149 ns on its extraction, and each gave about
  0.123 ns. Commit 5c07b31 counts a driver's room below its limit at 0.13 ns a pad.
- ``make flat-timing``: at the fast corner, in both modes, 10 ``lane_data`` pins of tile 0 arrive
  up to 0.305 ns before the mean clock arrival of the tile's registers, against the tile's
  minimum input delay of -0.25 ns. Flat hold is met (+0.060 ns), so no path fails, but the tile
  is built for -0.25 ns. The front end's own gate moved the tile's mean arrival later (1.118 ns for
  tile 0 at the fast corner), which moves every input's earliest arrival earlier against it. Not
  yet mended: the tile's ``lane_data`` minimum input delay, derived again from this arrival, needs a
  new tile and top.
- ``make lef-pins`` (in the hand-off): 70 of the top's signal pins stand elsewhere than in release
  2.2's hand-off, all on the same edges (the stream, record, status and test pins), since the top's
  pins came from region constraints and the pin placer. The tile's pins equal release 2.2's.
  Commit 7f81790 places every top signal pin from release 2.2's list.

The rest of the hand-off passed: both views read back, the SDC of both levels in func and shift,
both GDS files, both spare lists, and the view accuracy check at the slow, typical and fast
corners.

Runs after clean_17
-------------------

Run T6 builds the top again from synthesis on clean_17's tile views at commit 7f81790, with the
pins from release 2.2's list and the port balance's new room. Run T7 builds the tile from
synthesis with the lane data's minimum input delay at -0.40 ns (commit 6495eff), then the top on
it. Their results are in runs/runs.rst.

``runs/clean_17_tile.png`` and ``runs/clean_17_top.png`` are the routed tile and top of this run
(``make tile-picture`` and ``make top-picture`` with ``TILE_STAGE`` and ``TOP_STAGE`` at
``6_final``).

Run T6 (top only, commit 7f81790, on clean_17's tile views, 8 threads, 49 minutes) placed all
220 signal pins at release 2.2's rectangles (a comparison of its final database with the list
found none apart) and brought the stream registers to 1.367 ns (``make top-clock``). Its ECO
closed at +0.119 / +0.128 ns. Its sign-off failed the port window instead:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 0.57297 ns (at most 0.5), u_ingest/s_axis_tready$_DFF_P_/CLK at 1.058, mean 1.631; 1 of 192 port registers over

The ECO found the ``s_axis_tready`` register's hold at +0.164 ns and its pin 2.422 ns from clk,
over the flow's 2.4 ns bound, so it wanted no pad and had room for none, and the register stayed
early. In clean_17 the same register read -0.001 ns of hold and 1.990 ns, and took pads. The
cause of the longer pin path in T6 is not yet found.

Run T7 built the tile from synthesis at commit 6495eff (``lane_data`` minimum input delay -0.40
ns), 8 threads. The ECO's closing rounds read -0.034 ns, then +0.119 ns setup and +0.080 ns hold.
Its sign-off (``signoff run -j 6 signoff/sss_tile.toml``, no locked files in its work area):

.. code-block:: text

   figures: synth_cells=23808 cell_area_um2=5.3276e+05 power_mw=23.242 setup_slack_ns=0.11923
            hold_slack_ns=0.080463 (clock pin slew 136.1 ps, IR drop 0.098%, placed cells 32,436)
   SIGNOFF PASS sss_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

The lane data's hold delay costs 0.05 mW a tile against clean_17 (23.190 mW). The top on this
tile's views ran at commit aa558b0, with the tree stage keeping the ``s_axis_tready`` path out of
its repair. Its post-route ECO stopped before its first message:

.. code-block:: text

   source .../flow/sss_top/eco.tcl
   Error: detail_route.tcl, 73 invalid command name "NULL"

An odb call returned no object and the script called a method on it. Replaying the ECO's clock
split on T7's global-route database split nothing and raised no error. That database holds six
twins that the tree stage made (``clock_trunk.tcl`` names them by pass, for example
``clkbuf_1_0_0_clock_region_c2s_clk_twin1``), and the ECO's first split pass asks for the same
names, for which ``odb::dbInst_create`` returns no instance; a driver that both stages split then
stops the ECO. This is the likely cause, not yet shown. Commit e683674 gives the split a free name
(a number added) when its name is taken, which changes nothing where no name is taken. The tree
stage's ``dont_touch`` on the tready path (aa558b0) took only ``net3577`` and ``s_axis_tready`` in
T7's database, no clock net. No flat timing was run on T7, since its top did not finish.

Run T7b routed T7's top again from its global route at commit e683674. Its ECO got past the split
this time, with the tready path out of the tree stage's repair:

.. code-block:: text

   [INFO FLW-0150] 133 clock drivers split for fanout or slew (twin)
   [INFO FLW-0097] u_ingest/s_axis_tready$_DFF_P_: hold -0.076 ns at the fast corner, pin 1.763 ns from clk at the slow corner, 4 pads wanted, room for 3
   [INFO FLW-0151] closing round 1: -0.134 ns setup, 0.017 ns hold, 0 slew, capacitance and fanout violations, 0 clock drivers over 0.20 ns

The run was lost in its second closing round, when the shell that had started it was restarted
(a ``pkill -f`` whose pattern matched that shell's own command line). Run T7c started the same
route again (detached, 39 minutes) and finished: its ECO read the same first figures, then

.. code-block:: text

   [INFO FLW-0151] closing round 2: 0.140 ns setup, 0.021 ns hold, 0 slew, capacitance and fanout violations, 0 clock drivers over 0.20 ns

On its final database all 220 signal pins equal release 2.2's, and ``make top-clock`` (with
``make tile-clock`` on T7's tile: 1.757 ns, limit 1.8) read:

.. code-block:: text

   stream_insertion_max_ns                1.403   limit <= 1.500
   port_registers 192 (farthest from the mean: u_ingest/beat_tdata[18]$_DFF_P_)
   port_register_offset_max_ns            0.527   limit <= 0.500   MISS
   tready_clock_to_port_ns                2.010   limit <= 2.500
   clock_report: FAIL 1 figure(s) out of limit

A stream register now lies 0.527 ns before the mean of the top's registers (1.699 ns). The stream
registers must sit between the port window's start and the 1.5 ns of the requirements, and the
flow aims for 1.30 to 1.42 ns here, about two pad steps; with the room counted at 0.13 ns a pad,
an early stream clone gets too few pads. Neither sign-off nor flat timing was run on T7c, for
lack of time in the session.
