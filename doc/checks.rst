CSARDAS-SSS project checks
==========================

The sign-off command judges most targets of the block. Five short scripts of our own cover what it does not measure: unknown control outputs after reset, the window file's share of the tile's cell area, timing of the flattened hierarchy, the clock budgets that count from the ``clk`` pin or across the two levels, and the accuracy of the timing views against the netlists. Each script prints its figures, ends with a PASS or FAIL line and exits with 1 on a miss. A script that cannot read its inputs, finds no object to measure or gets no result from a tool run also fails.

We keep every input on which a script was seen to fail under ``tests/cases/``. Work files go to ``build/checks/``.

Unknown outputs after reset
---------------------------

``scripts/xcheck/run.sh`` simulates the RTL of ``sss_top`` with Icarus in four-state logic, with the kit's cell models for the clock gates and the kit's model of ``RM_IHPSG13_1P_512x64_c2_bm_bist``. The testbench (``scripts/xcheck/sss_xcheck_tb.v``) holds ``test_mode``, ``scan_en`` and ``scan_in`` low, drives every other input to a known value and holds ``rst_n`` low for the minimum of 8 cycles. From the first cycle after reset it samples these outputs on every falling clock edge:

============  ===============================================
Level         Control outputs
============  ===============================================
``sss_top``   ``s_axis_tready``, ``site_valid``, ``status_busy``, ``status_error``
each tile     ``score_valid``, ``mem_enable``, ``mem_write``
============  ===============================================

The run idles for 64 cycles, sends one configuration packet and one full map (2,048 beats, with ``site_ready`` high) and waits for the map's last record. The SRAM contents and the data registers without reset start unknown, so the map also shows whether an unknown value leaks from the data path into control. A sample with any X or Z fails, and so does a map whose last record does not leave within 8,000 cycles.

.. code-block:: sh

   make xcheck                    # calls scripts/xcheck/run.sh
   scripts/xcheck/run.sh [RTL_DIR]

The argument selects another copy of the RTL, and ``XCHECK_WORK`` moves the work folder (default ``build/checks/xcheck``). Note that the SRAM model is compiled with ``FUNCTIONAL`` defined, because its timing-check variant drives the memory from delayed copies of its pins that Icarus leaves undriven.

Window file share
-----------------

``scripts/window_share.tcl`` runs in OpenROAD on a tile database (``.odb``) or on a gate-level netlist of ``sss_tile``. It sums the cell area of every instance under the module instance ``u_mask/u_window_file``, including the window file's own clock gates. A clock gate outside that module also counts when its gated clock reaches a window file register, directly or through buffers and inverters. The share is taken against the area of every standard cell in the tile. Fill, decap and antenna cells are physical only and stay out of both sums, and so do the spare cells (instances ``spare_*``), which serve no current function. The script prints how many spare cells it left out. The script prints ``window_file_share_pct`` and fails above 45%.

.. code-block:: sh

   WINDOW_SHARE_DESIGN=build/orfs/results/ihp-sg13g2/sss_tile/base/3_place.odb \
     openroad -no_init -exit -threads 4 scripts/window_share.tcl

A hierarchical database is searched by module, which also catches buffers that repair has put inside the window file under other names. A flat one is searched by instance name. Clock tree buffers that serve only the window file are placed at the tile's top level and count in the tile's area alone.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the final netlist of ``sss_top`` with the final netlist of ``sss_tile`` in each of the four tile instances, so no tile Liberty view is used. It reads the top's SPEF and the tile's SPEF once for each instance (``read_spef -path``), sources the sign-off SDC of the top with clocks propagated, and reports setup at the slow corner and hold at the fast corner in the modes func and shift. Every mode and corner runs in its own session, because the SDC picks its mode when it is read. A negative worst slack fails, and so does an unannotated driver, which is what a tile SPEF read under the wrong path leaves. Only a driver with no load and no port may go without parasitics, since it drives no wire: the dummy loads of clock tree synthesis and the open outputs of the spare gates. Run clean_14 failed on the spare gates' 1,944 open outputs while the script still allowed the dummy loads alone, by name.

The port budgets of the top's SDC count from the register nearest the mean clock arrival of the top's own registers. In the top's sign-off the tiles and SRAMs are macros, so their registers are not in that mean; with the tiles' netlists linked, the SDC's own lookup would take in the tiles' 14,776 registers too. For each mode and corner a first session therefore reads the SDC as it stands, takes the midpoint of the early and late rising arrival at every flop of the top's own (a standard cell outside the tile instances), and names the flop nearest their mean; the timing session reads the SDC with that pin (``SSS_PORT_REFERENCE``). In run clean_02 the mean of the top's 2,631 registers was 1.566 ns at the slow corner, and 1.795 ns with the tiles' registers counted; with the later reference, flat timing read -0.140 ns at the enables of ``u_ingest/u_gate_beat`` from ``s_axis_tvalid``, and with the top's own reference +0.100 ns, where the top's sign-off read +0.0998 ns.

The tile is built and signed off alone, against input delays that count from the mean clock arrival of its own registers. The flat run holds every tile input to those delays. In each timing session the script takes, for each tile instance, the midpoint of the early and late rising arrival at every flop of the instance, and their mean. Each input pin of the instance except ``clk`` is measured from that mean:

- at the fast corner, the earliest arrival must be no earlier than the tile's minimum input delay;
- at the slow corner, the latest arrival must be no later than its maximum input delay.

The delays are read from the tile's SDC (``FLAT_TILE_SDC``) for the session's mode, so they are written in that file alone. The script evaluates the file in a Tcl interpreter of its own, in which ``get_ports`` and ``set_input_delay`` are recorded and every other command does nothing, and a pin takes the last delay whose port pattern matches it, as in the SDC. A variable that the file does not set, a pin left without a delay, a file that ignores the mode, or a ``set_input_delay`` with an option other than ``-min``, ``-max``, ``-clock`` and ``-reference_pin`` fails the session.

OpenSTA gives a hierarchical pin no arrival, so the first load inside the tile stands for the pin. This is the load on the tile's side of the net that the signal reaches earliest, in release 1.3 a hold gate, an input buffer or an antenna diode. It reads later than the pin by the tile's own wire to that load. The driver in the top would read earlier by the whole route to the pin, which the tile's budget has to cover. We measured both on the netlists of run grade_01, in sessions of their own:

- the tile alone, with an ideal arrival at each input, reaches the first load 0.4 ps after the pin on average and 6 ps after it at most at the fast corner (``west_in[8]``, whose first load lies 384 um from the pin), and 8 ps at most at the slow corner;
- in the flat netlist at the fast corner, the driver in the top is earlier than the first load by 23 ps on average and by 0.84 ns at most (``west_in[5]`` of ``g_strip[1].u_tile``, a net of 0.69 pF driven by an ``sg13g2_buf_8``).

An input with no arrival at all must be held constant, by the mode's case analysis (``scan_en`` and ``test_mode``) or by a tie cell (``tile_index``, ``west_in`` of ``g_strip[0].u_tile`` and ``east_in`` of ``g_strip[3].u_tile``). Any other input without an arrival fails the session, and so does a session in which no input has one.

For each mode and corner the script prints the mean of each tile's registers and, for each port group, the number of pins, the worst arrival with its pin and tile, and the budget, followed by the groups held constant. A pin beyond its budget fails the run.

The standard cells are timed with the kit's Liberty, revision 0.1.4, which the flow repairs with and sign-off times with; ``scripts/cell_liberty.tcl`` names it for every project script that times the design (flat timing, the clock reports, the views, the SDC checks and the window share). Releases 1.1 and 1.2 were built with the platform's revision 0.1.3, and their scripts at commit e7cb853 read that one.

Inputs are set by environment variables:

==========================  ==========================================================
Variable                    Default
==========================  ==========================================================
``FLAT_TOP_NETLIST``        ``build/signoff/sss_top/layout/final.v``
``FLAT_TILE_NETLIST``       ``build/signoff/sss_tile/layout/final.v``
``FLAT_TOP_SPEF_SLOW``      ``build/signoff/sss_top/parasitics/slow_1p08V_125C.spef``
``FLAT_TOP_SPEF_FAST``      ``build/signoff/sss_top/parasitics/fast_1p32V_m40C.spef``
``FLAT_TILE_SPEF_SLOW``     ``build/signoff/sss_tile/parasitics/slow_1p08V_125C.spef``
``FLAT_TILE_SPEF_FAST``     ``build/signoff/sss_tile/parasitics/fast_1p32V_m40C.spef``
``FLAT_SDC``                ``constraints/sss_top.sdc``
``FLAT_TILE_SDC``           ``constraints/sss_tile.sdc``
``FLAT_MODES``              ``func shift``
``FLAT_TILE_COUNT``         ``4``
``FLAT_WORK``               ``build/checks/flat_timing``
==========================  ==========================================================

.. code-block:: sh

   sta -no_init -exit -threads 4 scripts/flat_timing.tcl

Every session runs with the thread count of this first one. Each session's report (the 20 worst paths with the clock paths expanded) is kept as ``MODE_CORNER.log`` in the work folder, with a ``flat_timing_pin`` line for every tile input: the pin, the load that was read, its arrival from the tile's mean and its budget.

``make flat-timing-fails`` runs the script twice in func on bad inputs, and each run must fail. The first gives a tile count of 3, which every session rejects (``found 4 sss_tile instances, expected 3``). The second gives a copy of the tile's SDC in which ``input_min`` is 0.0 ns and ``input_max`` 1.0 ns, so that no input may arrive before the tile's mean or more than 1.0 ns after it, and both corners must report pins beyond the budget.

Release 1.3 at 8.000 ns
~~~~~~~~~~~~~~~~~~~~~~~

Run grade_01 measured release 1.3 at the grade's period. It timed the sign-off netlists and SPEF of ``sss_top_eco2`` and ``sss_tile_eco2`` from run clean_06 with the SDCs of both levels at 8.000 ns and the kit's Liberty 0.1.4 (``SSS_CELL_LIBERTY=kit``). Release 1.3 was closed at 8.695 ns, and the script fails on it, as expected:

=====  ======  ====================  =====================================
Mode   Corner  Worst slack           Tile inputs beyond the budget
=====  ======  ====================  =====================================
func   slow    setup -0.646 ns       none of 600
func   fast    hold +0.074 ns        none of 600
shift  slow    setup +13.208 ns      4 of 600 (``rst_n`` of every tile)
shift  fast    hold +0.074 ns        none of 600
=====  ======  ====================  =====================================

The tile inputs in func, from the mean of each tile's registers (2.142, 1.590, 1.909 and 1.700 ns at the slow corner, 1.046, 0.744, 0.915 and 0.806 ns at the fast corner, for tiles 0 to 3):

=======================  ====  ===========================================  ==========================================
Port group               Pins  Earliest, fast corner (tile, pin)            Latest, slow corner (tile, pin)
=======================  ====  ===========================================  ==========================================
``east_in``              30    -0.126 ns (0, ``east_in[8]``)                1.571 ns (1, ``east_in[6]``)
``lane_advance``         4     0.007 ns (2)                                 1.237 ns (0)
``lane_config_index``    8     -0.191 ns (0, ``lane_config_index[0]``)      0.666 ns (3, ``lane_config_index[1]``)
``lane_config_valid``    4     -0.181 ns (0)                                0.715 ns (2)
``lane_data``            256   -0.187 ns (0, ``lane_data[0]``)              2.390 ns (3, ``lane_data[4]``)
``mem_read_data``        256   -0.284 ns (0, ``mem_read_data[39]``)         1.236 ns (3, ``mem_read_data[31]``)
``rst_n``                4     0.411 ns (0)                                 2.795 ns (1)
``scan_in``              8     -0.028 ns (3, ``scan_in[0]``)                2.508 ns (3, ``scan_in[1]``)
``west_in``              30    0.052 ns (2, ``west_in[3]``)                 1.847 ns (1, ``west_in[5]``)
=======================  ====  ===========================================  ==========================================

The budgets of that run were -0.25 ns (-0.35 ns for ``mem_read_data``) and 3.0 ns. ``scan_en`` and ``test_mode`` are held by the case analysis, and ``tile_index``, the 10 ``west_in`` pins of tile 0 and the 10 ``east_in`` pins of tile 3 by tie cells.

Shift gives the same arrivals, within 1 ps, except at ``rst_n``: 0.376 ns at the fast corner and 22.596 ns at the slow corner against 20 ns. In shift ``rst_n`` reaches the tiles from the top's ``rst_n`` port through the test-mode bypass of ``u_reset``, and the top's SDC already gives that port 20 ns outside the block, so the tiles' own shift timing of ``rst_n`` is optimistic by up to 2.6 ns. The flat run, which times the whole path, still has 13.208 ns of recovery slack there.

``make flat-timing-fails`` on the same netlists (run grade_01) failed as it must: 155 of 600 pins beyond the tighter budget at the slow corner and 83 at the fast corner.

Clock budgets
-------------

``scripts/clock_report.tcl`` runs in OpenROAD on a database after clock tree synthesis, of either level. It reads the level's own SDC in functional mode with clocks propagated and takes the late arrival of the rising clock edge at every register clock pin at the slow corner, from SPEF when ``CLOCK_REPORT_SPEF`` names one and otherwise with parasitics estimated from placement. Clock gates and macros are not counted as registers. A database without clock tree buffers fails.

==================================  ========  =====================================================
Figure                              Limit     Measured at
==================================  ========  =====================================================
``tile_insertion_max_ns``           1.8 ns    every register of the tile, from the tile's clk pin
``stream_insertion_max_ns``         1.5 ns    registers on paths from or to an ``s_axis_`` port
``top_insertion_max_ns``            4.6 ns    every register of the top
``tile_register_insertion_max_ns``  4.6 ns    latest tile clk pin plus the tile's own insertion
``port_register_offset_max_ns``     0.5 ns    every port register, from the mean of the top's registers
``tile_clk_pin_ns``                 1.3 ns    each tile's clk pin, through the top's tree
``tready_clock_to_port_ns``         2.5 ns    the ``s_axis_tready`` port, from the clk port
==================================  ========  =====================================================

The tile's 1.8 ns and the tile pins' 1.3 ns are derived from the built trees in the chapter Tile flow and constraints, section Tile constraints. The 2.5 ns of ``s_axis_tready`` is the specification's limit for the 125 MHz grade, where releases 1.1 to 1.3 had 2.8 ns at 115 MHz. It counts along the worst path from the ``clk`` port, so the insertion of the launching register is included. A port register ends a timed path from an input or starts one to an output, so ``scan_en`` and ``test_mode``, which the functional case analysis holds constant, add none. Insertion, mean and skew are printed for each level without a limit. The top run needs the tile's own insertion, which the tile run prints.

.. code-block:: sh

   CLOCK_REPORT_DB=build/orfs/results/ihp-sg13g2/sss_tile/base/4_cts.odb \
     openroad -no_init -exit -threads 4 scripts/clock_report.tcl
   CLOCK_REPORT_DB=$TOP/4_cts.odb CLOCK_REPORT_LIBS=$TILE_VIEWS/sss_tile_slow.lib \
     CLOCK_REPORT_TILE_INSERTION=$TILE_INSERTION_NS \
     openroad -no_init -exit -threads 4 scripts/clock_report.tcl

Other settings are ``CLOCK_REPORT_SDC`` (default ``constraints/LEVEL.sdc``) and ``CLOCK_REPORT_TILE_COUNT`` (default 4).

In run grade_01 both reports ran on release 1.3's routed databases, the ``6_final.odb`` and SPEF of ECO 2's tile and top from run clean_06, with the tile's slow view, the SDCs at 8.000 ns and ``SSS_CELL_LIBERTY=kit``. The tile passed. The top failed on ``s_axis_tready`` alone, 2.551 ns against 2.5 ns, and the stream port registers sit at their limit:

==================================  ====================================================
Figure                              Release 1.3 (run grade_01)
==================================  ====================================================
``tile_insertion_max_ns``           1.339 ns (registers from 1.037 ns)
``top_insertion_max_ns``            1.880 ns (registers from 1.201 ns, mean 1.651 ns)
``stream_insertion_max_ns``         1.500 ns (132 registers)
``port_register_offset_max_ns``     0.450 ns (191 registers, ``u_ingest/beat_tlast``)
``tile_clk_pin_ns``                 0.645 to 1.171 ns
``tile_register_insertion_max_ns``  2.510 ns
``tready_clock_to_port_ns``         2.551 ns, MISS
==================================  ====================================================

Small timing designs
--------------------

Both timing scripts were first run on small designs of our own, because no database of the block had a clock tree yet. ``tests/cases/timing_tiny/`` holds a tile with one register on each port group of ``sss_tile`` and a top with a register on each port of ``sss_top`` and four tile instances, so that the project SDCs apply to them unchanged. ``build.sh WORK [TILE]`` synthesizes both with Yosys, places them, builds the clock trees and repairs hold at the top only, and writes databases, netlists, abstracts and estimated SPEF. The SPEF of each level stands for both corners there.

.. code-block:: sh

   tests/cases/timing_tiny/build.sh build/checks/tiny
   tests/cases/timing_tiny/build.sh build/checks/tiny_deep tests/cases/timing_tiny/tile_deep_clock.v

Seen to fail
------------

Every script was run on a good input and on a bad one. The table gives what was seen.

.. list-table::
   :header-rows: 1

   * - Script
     - Good input, result
     - Bad input
     - Result on the bad input
   * - xcheck
     - RTL of ``rtl/``: 4,508 cycles checked, 4 records, ``XCHECK PASS``
     - ``tests/cases/xcheck_status_no_reset.patch`` (the status registers lose their reset), applied to a copy of ``rtl/`` with ``patch -p1``
     - ``status_error=x`` in every one of the 4,508 cycles, ``XCHECK FAIL``, exit 1
   * - window_share
     - routed tile database: ``window_file_share_pct 26.52``, PASS
     - ``tests/cases/window_share_heavy.v``, a tile netlist whose window file holds most of the area, with one of its clock gates outside the module
     - ``window_file_share_pct 90.20``, two clock gates counted (one outside the module), FAIL, exit 1
   * - flat_timing
     - ``build/checks/tiny``: worst setup 0.755 ns (func) and 17.955 ns (shift), worst hold 0.069 ns, 30 tile input pins within their budgets, PASS
     - the top of ``build/checks/tiny`` linked with the tile netlist and SPEF of ``build/checks/tiny_deep`` (``tile_deep_clock.v``, whose clock runs through 36 inverters)
     - hold -0.697 ns from a top register into ``g_strip[1].u_tile`` in both modes, and 20 tile input pins earlier than their minimum input delay at the fast corner (``lane_data`` -0.618 against -0.40 ns), FAIL, exit 1
   * - flat_timing
     - as above
     - the top's SPEF given as the tile SPEF, so the tile nets stay bare
     - 221 unannotated drivers in each session, no slack taken, FAIL, exit 1
   * - clock_report
     - ``build/checks/tiny``: tile 0.318 ns, stream registers 0.558 ns, port offset 0.016 ns, tile clk pins 0.418 ns at most, ``s_axis_tready`` 1.735 ns, PASS on both levels
     - ``build/checks/tiny_deep/tile.odb``
     - ``tile_insertion_max_ns 2.031`` against 1.8 ns, MISS, FAIL, exit 1

The script once searched a hierarchical database by module alone. The scan flops that the flow puts in after the floorplan belong to no module, so the 760 flops of the window file were missed and the routed tile read 14.75%. The script now takes the union of the module's instances and those named under ``u_mask/u_window_file``, and gives 26.52% on the same database.

We also ran ``window_share.tcl`` with its variable unset and with a missing database, ``flat_timing.tcl`` with its default paths before any sign-off run (no netlist yet), and ``clock_report.tcl`` with its variable unset and on a floorplan database. Each failed with a message and exit 1.

Results on the block
--------------------

=====================  ==========================================  ===========================
Check                  Input                                       Result
=====================  ==========================================  ===========================
xcheck                 RTL of ``rtl/``                             PASS, no unknown control output
window_share           ``sss_tile`` synthesized netlist            31.59% (113,627 of 359,652 um²)
window_share           ``sss_tile`` floorplan database             28.67% (104,020 of 362,826 um²)
window_share           ``sss_tile`` placed database (3_place)      29.73% (111,903 of 376,370 um²)
window_share           ``sss_tile`` routed database (6_final)      26.52% (130,847 of 493,413 um²)
flat_timing            sign-off netlists and SPEFs, tile_06 run 3  func: setup -0.702 ns (slow), hold -0.016 ns
                       and top_04                                  (fast, a removal check at ``u_phase``), FAIL;
                                                                   shift: setup +13.930 ns, hold +0.023 ns
clock_report           ``sss_tile`` 6_final with SPEF (run 3)      1.010 to 1.327 ns against 1.2 ns, MISS
clock_report           ``sss_top`` 6_final with SPEF (top_04)      registers 1.29 to 2.00 ns, stream registers
                                                                   1.741 ns (MISS), port offset 0.425 ns, tile
                                                                   pins 0.62 to 1.25 ns (MISS at tile 0),
                                                                   ``s_axis_tready`` 3.070 ns (MISS)
scan_shift             ``sss_tile`` 6_final (run 3)                PASS, 2 chains of 1,847 flops
scan_shift             ``sss_top`` 6_final (top_04) with the tile  PASS, 8 chains of 2,173 flops
=====================  ==========================================  ===========================

The flat run shows no hold miss between the levels in shift, where the top's sign-off run, which
times the tiles by their Liberty views, reports -0.230 ns on the tiles' score outputs. The views
count the ``sg13g2_buf_4`` driver that the tile's SDC puts on ``clk`` into every arc, which makes
their outputs late and their hold checks early.

The table above is of the runs in which the checks were written. ``make checks`` runs every check in each release run. Every check passed in run clean_13 (release 2.0), in run clean_15 (release 2.1) and in run clean_16 (releases 2.1 and 2.2), and their results are in the run records and in the integration notes. The checks of releases 1.1 to 1.3 (``make eco1-checks`` and ``make eco2-checks`` at commit e7cb853) passed in run clean_06.

Timing view accuracy
--------------------

``make view-accuracy`` (``scripts/view_accuracy.py`` with ``scripts/view_accuracy.tcl``) judges
each level's slow, typical and fast Liberty views in ``build/handoff`` against the level's hand-off netlist
and SPEF. For each corner it runs two OpenSTA sessions, one on the netlist and one on a wrapper
with the same ports around one instance of the view. Both read the SDC that the views are written
with, its 5% derates included, so the view is derated as a parent derates a block instance. Every
input is driven by an ``sg13g2_buf_4`` and every output is loaded with 20 fF. Drivers and loads
are set before the SDC is read, because the SDC times the design to find its port reference and
OpenSTA keeps the delays of that update when a load is set after it.

Each port gets a figure for each arc kind and edge:

==========================  ==============================================================  =====================
Arc kind                    Figure                                                           Optimistic when the
                                                                                             view's figure is
==========================  ==============================================================  =====================
setup, recovery             latest arrival at the input that the block's paths allow         later
hold, removal               earliest arrival at the input that the block's paths allow       earlier
clock to output, latest     latest arrival at the output                                     earlier
clock to output, earliest   earliest arrival at the output                                   later
==========================  ==============================================================  =====================

Recovery and removal are timed in the netlist for the inputs that reach an asynchronous register
pin (``RESET_B``), against the view's setup and hold arcs, which must cover them. No check arc may
be optimistic by more than 1 ps, the rounding of the views' printed values. A clock-to-output arc
serves both the latest and the earliest arrival, so it must agree within 10 ps either way. ``clk``
and the outputs driven by a tie cell are listed with their reason. The check fails on an
optimistic arc, on a port or arc timed on one side only, on a missing file, a failed session, an
unparsed line, and on any SPEF object that the netlist lacks, since the reader then drops part of
that net's parasitics. The figures go to ``build/view_accuracy`` (a CSV file for each level and
corner, and ``summary.txt``). ``make view-accuracy-fails`` gives it the tile's slow view as the
fast one and a slow view with one optimistic hold arc (``lane_data[16]``), and then takes away the
fast SPEF, and each must fail.

Routed databases and ECO tables
-------------------------------

``scripts/check_floorplan.tcl`` (chapter Tile flow and constraints, section Floorplan check) also runs whole on a routed database. Its ``signal_wire_layers`` item reads each signal net's wiring with ``odb::dbWireDecoder``, because OpenDB's Tcl interface has no call that returns all of a wire's shapes, and fails on a net with any shape above the level's top routing layer. On a placed database no net has wiring yet, and the item says so. With ``SSS_SPARE_USED`` set to an ECO's mapping table, the ``spare_used`` item holds every pin of the table to its net, and every other cell of the groups stays on the spare rule. ``scripts/spare_list.tcl`` marks the used cells in the hand-off's spare list in the same way when ``SPARE_LIST_USED`` names a table. This line has no ECO, so neither variable is set.

Release 2.2 used both on its ECO top, compared the two releases' top GDS layer by layer, and ran the release's own checks again on the ECO (four-state, scan shift, clock report, flat timing). The make targets of those runs, the GDS comparison script, and the failing cases of the routed check, of the table's items and of the comparison are at release 2.2's commit, c8f57ab. In run clean_16 every one of these checks passed, and the comparison found Metal1, Via1, Metal2, Via2 and Metal3 changed and nothing else. The failing cases were run on clean_15's databases and failed as they must.
