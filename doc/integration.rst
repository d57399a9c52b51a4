CSARDAS-SSS integration notes
=============================

CSARDAS-SSS is delivered as one hard macro, ``sss_top``, of 3,553.92 x 1,776.60 um on IHP SG13G2. It has one clock (``clk``, 8.695 ns), one synchronous reset (``rst_n``) and one supply pair (``VDD``, ``VSS``). Inside it stand four copies of the logic-only tile ``sss_tile`` (720.00 x 1,144.08 um, hardened on its own) and four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs from the kit. The chip sees only the ports of ``sss_top``. What crosses them is given in the CSARDAS-SSS interface description, and the floorplan behind these notes in the specification, chapter "Top floorplan and power grid".

Two releases have hand-off views. Release 1.2 is the current one: release 1.1 with ECO 1, which adds the error record's cause code (section "ECO 1" below). Release 1.1 is the design as the checkout builds it before the ECO. Run clean_05 (commit 959d19a) built both in one ``make signoff``, wrote their views with ``make handoff`` (``build/handoff`` for release 1.1, ``build/handoff-1.2`` for release 1.2), read them back and compared them with the netlists (``runs/clean_05_release12.rst``). It rebuilt release 1.1 with every sign-off figure equal to clean_04's (commit 7c39858), in which release 1.1 was first made. The figures below are release 1.1's, from clean_04 and equal in clean_05, unless they name another run; section "ECO 1" gives every figure that release 1.2 changes. The table of runs names each run (``runs/runs.rst`` and ``runs/signoff.csv``).

Sign-off status
---------------

In run clean_06, one ``make signoff`` from a clean checkout, every level of the three releases ends ``SIGNOFF PASS``, release 1.3's timed with the kit's Liberty 0.1.4, with the figures of runs clean_05 (releases 1.1 and 1.2) and eco2_02 (release 1.3). ``signoff/pending`` is empty. ``--release`` ran on the same databases for the tile and the ECO's top in clean_05, for release 1.1's top in clean_04, and for both levels of release 1.3 in eco2_02:

============================  ==========================  ================================  ================
Level                         Plain run                   ``--release``                     Setup / hold
============================  ==========================  ================================  ================
sss_tile, releases 1.1, 1.2  PASS, 28 checks             PASS, 29 checks                   +0.046 / +0.068 ns
sss_top, release 1.1          PASS, 30 checks             PASS, 31 checks (clean_04)        +0.102 / +0.147 ns
sss_top, release 1.2          PASS, 31 checks             PASS, 32 checks                   +0.189 / +0.150 ns
sss_tile, release 1.3         PASS, 29 checks             PASS, 30 checks                   +0.017 / +0.036 ns
sss_top, release 1.3          PASS, 31 checks             PASS, 32 checks                   +0.049 / +0.076 ns
============================  ==========================  ================================  ================

Setup is func mode at the slow corner and hold func mode at the fast corner, with sign-off's extraction and the top timing the tiles by their views. The checks cover setup and hold in both modes at every corner, DRC with the kit's deck and no waiver, LVS, antennas, static IR drop (tile 0.094%, top 0.203%), clocks, the power grid, equivalence, the gate-level bench runs, coverage, mutants and, at the top, the levels check. The project's own checks pass too: flat timing of both netlists (func setup +0.102 ns, hold +0.092 ns), the clock reports, the scan shift simulation, the four-state check and the view accuracy check.

Pins
----

The ports sit on three edges. Positions are the pin centres in the release abstract (``sss_top.lef``) and count from the lower left corner of the outline.

===========  =========  ================================================  =====================================
Edge         Layer      Ports                                             Position (um)
===========  =========  ================================================  =====================================
west         Metal3     ``s_axis_tdata`` strips 0 and 2 (bits 31:0,       y 961.38 to 1,014.30
                        95:64)
west         Metal3     ``s_axis_tuser``, ``s_axis_tlast``,               y 874.02 to 876.54
                        ``s_axis_tvalid``, ``s_axis_tready``
west         Metal3     ``s_axis_tdata`` strips 1 and 3 (bits 63:32,      y 761.46 to 814.38
                        127:96)
east         Metal3     ``site_data``, ``site_valid``, ``site_ready``,    y 769.02 to 942.06
                        ``status_busy``, ``status_error``
south        Metal4     ``clk``                                           x 1,657.92
south        Metal2     ``rst_n``, ``test_mode``, ``scan_en``,            x 1,528.80 to 1,538.40
                        ``scan_in[7:0]``
south        Metal2     ``scan_out[7:0]``                                 x 1,646.88 to 1,653.60
===========  =========  ================================================  =====================================

The stream bits of strips 0 and 2 lie above the handshake pins because those strips are served from the north half of the block, and strips 1 and 3 from the south half.

Budgets
~~~~~~~

The budgets are those of the specification. Each is the external delay that the chip may take, counted from the mean clock arrival of the level's own registers. At the top that mean is taken over the top's registers alone, without those inside the tiles. The block's insertion delay up to that mean is thus already inside the budgets. Sign-off's clocks check prints the mean at every corner (its ``port_skew`` items, and the figures ``clock_arrival_clk_MODE_CORNER_ns`` in ``build/signoff/LEVEL/report.json``). It is given in section Clock.

The hand-off SDC files contain SDC commands alone. They source no file and call no Tcl procedure, so they need nothing outside the hand-off folder. Each budget is written as a number against the clock pin of the register whose arrival lies nearest that mean (``-reference_pin``), which is ``u_selector/u_list/g_entry[3].held[20]$_DFF_P_/CLK`` at the top and ``u_row_store/pair[13][9]$_DFF_P_/CLK`` in the tile. That pin exists only inside the block, so the hand-off SDC applies to the block's own netlist, read with its SPEF, where it follows the arrival at each corner. The chip times the block from its Liberty views instead, whose arcs start at the ``clk`` pin and carry the insertion.

===========================================================================  ===========  =====  =======
Ports                                                                        func, max    min    shift
===========================================================================  ===========  =====  =======
``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``      5.65 ns in   0 ns   20 ns
``s_axis_tready``                                                            5.65 ns out  0 ns   20 ns
``site_ready``                                                               3.9 ns in    0 ns   20 ns
``site_data``, ``site_valid``, ``status_busy``, ``status_error``             3.9 ns out   0 ns   20 ns
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``                           4.35 ns in   0 ns   20 ns
``scan_out``                                                                 4.35 ns out  0 ns   20 ns
===========================================================================  ===========  =====  =======

The budgets assume that every input is driven by an ``sg13g2_buf_4`` and that every output drives a load of 20 fF. A weaker driver or a larger load takes its extra delay out of the chip's share. Each port is registered beside its pin. Only the handshake gate (``s_axis_tvalid`` with the TREADY copy, ``site_ready`` as the load enable of the record register) and hold buffers stand between a pin and its flop.

``s_axis_tready`` must also reach its pin within 2.8 ns of the ``clk`` pin, insertion included, because the gridder uses it straight from the boundary. It takes 2.563 ns (``make top-clock``).

The slow and fast Liberty views give these arcs from the ``clk`` pin, the clock-to-output arcs at a 20 fF load (worst bit of each group, read from the release views):

=======================  ===================  ===================
Port                     slow_1p08V_125C      fast_1p32V_m40C
=======================  ===================  ===================
``s_axis_tdata``         setup 0.02, hold     setup -0.07, hold
                         0.90                 0.44
``s_axis_tvalid``        setup 0.89, hold     setup 0.23, hold
                         0.18                 0.15
``s_axis_tuser``,        setup -0.11, hold    setup -0.17, hold
``s_axis_tlast``         0.56                 0.31
``site_ready``           setup 0.06, hold     setup -0.10, hold
                         0.11                 0.16
``s_axis_tready``        clock to out 2.38    clock to out 1.00
``site_data``            clock to out 2.42    clock to out 1.06
``site_valid``           clock to out 2.97    clock to out 1.23
``status_busy``,         clock to out 3.18    clock to out 1.34
``status_error``
=======================  ===================  ===================

All times are in ns. These are release 1.2's views, whose setup and hold arcs carry no OCV. Views written from release 1.3 on carry the 5% derates in their check arcs (section Hand-off views, accuracy).

The Liberty views are written in the flow's combined mode. It leaves ``scan_en`` and ``test_mode`` free and times the functional and shift paths together at 8.695 ns. The views therefore contain the scan arcs, and the arcs at the test ports (``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``) belong to shift rather than to functional operation. In functional timing the chip must hold ``test_mode`` and ``scan_en`` at 0 by case analysis (``set_case_analysis 0``), as the block's own func mode does. Shift is timed at 40 ns, as in the shift SDC.

Clock
-----

``clk`` enters on Metal4 at x = 1,657.92 um on the south edge, in the channel between tiles 1 and 2. That is 119 um west of the middle of the edge, because the east region is wider than the west one. From there a buffered trunk runs along the south band and up the channel to the north band. Each tile's ``clk`` pin and each clock region of the top gets its own spoke, and the clock gates stand at the leaves. The tree is described in the specification, chapter "Top floorplan and power grid", section "Clock tree".

Insertion at the slow corner, with sign-off's extraction:

====================================  ==================  ================  ===================================
Figure                                Measured            Limit             Source
====================================  ==================  ================  ===================================
mean of the top's registers           1.573 ns                              sign-off clocks check
top registers                         1.156 to 1.841 ns   4.6 ns            ``make top-clock``
port registers from the mean          0.453 ns            0.5 ns            ``make top-clock``
stream port registers                 1.467 ns            1.5 ns            ``make top-clock``
``clk`` pin to ``s_axis_tready``      2.563 ns            2.8 ns            ``make top-clock``
top tree to each tile's ``clk`` pin   0.623 to 1.144 ns   1.3 ns            ``make top-clock``
tile's own tree                       1.022 to 1.330 ns   1.4 ns            ``make tile-clock``
tile registers from the ``clk`` pin   up to 2.474 ns      4.6 ns            ``make top-clock``
====================================  ==================  ================  ===================================

At the typical and fast corners the mean arrival of the top's registers is 1.048 ns and 0.744 ns (sign-off clocks check). The stream registers are the latest port registers, because they lie about 2.1 mm of trunk from the ``clk`` pin. The chip needs no balancing of its own to the block. Its registers on these ports are timed against the views, which carry the insertion.

Reset and test mode
-------------------

``rst_n`` comes from the chip's reset controller, synchronous to ``clk`` and active low. It must be held low for at least 8 cycles. The top registers it twice and each tile once more. If ``rst_n`` is sampled low at edge ``n``, ``s_axis_tready`` is low from edge ``n + 1`` and ``site_valid``, ``status_busy`` and ``status_error`` from edge ``n + 2``. Once it is sampled high at edge ``m``, ``s_axis_tready`` rises at edge ``m + 4``. The exact rules are in the interface description, section "Reset".

In functional mode ``test_mode`` and ``scan_en`` must be held low. With ``test_mode`` high both reset registers are bypassed, so ``rst_n`` drives the reset of every flop directly and a shifted 0 never clears a chain. ``rst_n`` must be held high during shift.

The four SRAMs cannot be tested from the block's ports, and the chip's test plan must carry them as a coverage gap. Each wrapper holds its macro disabled (``A_MEN`` low) while ``scan_en`` is high, so shifting never reaches the array. The BIST ports of every macro are tied off inside the block (``A_BIST_EN`` and the other BIST inputs at 0), so no memory test can be applied to the arrays from outside. The chains reach the wrapper's registers and the logic around each macro, but never the array, its decoders or the path from the array to the read data register. In functional operation a map writes and reads the arrays only with the distances that it produces.

Scan
----

Every flop of both levels is a scan flop and every clock gate has its test enable on ``scan_en``. There is one shift mode:

=========  =========  ===========  =======  ===========
Mode       scan_en    test_mode    rst_n    clk period
=========  =========  ===========  =======  ===========
func       0          0            any      8.695 ns
shift      1          1            1        40 ns
=========  =========  ===========  =======  ===========

The block has eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain ``2t + c`` runs through chain ``c`` of tile ``t`` and ends on a top register beside its ``scan_out`` pin, so ``scan_out`` meets its functional budget.

========  ======  ================================  ==========================================
Level     Chains  Length                            Run
========  ======  ================================  ==========================================
sss_top   8       2,175 to 2,176 flops, 17,407      ``make scan-shift``, clean_04 final netlist
sss_tile  2       1,847 flops each                  ``make scan-shift``, clean_04 final netlist
========  ======  ================================  ==========================================

Only func and shift are constrained and timed. A capture cycle with ``test_mode`` high and ``scan_en`` low is not a timed mode, and no test pattern set has been generated. The chain order and the stitch rules are in the specification, chapter "Scan".

Power grid
----------

The block has one supply pair. Its supply pins are the TopMetal1 straps, a ``VDD`` and a ``VSS`` strap every 61.56 um, each 6.0 um wide and running the full height of the block to the north and south edges (57 ``VDD`` and 58 ``VSS`` straps in the release abstract). The chip connects to them from TopMetal2 through TopVia2 anywhere along their length.

==========================  ==========  ========  ==========  ==========================================
Layer                       Width (um)  Pitch     Direction   Use
==========================  ==========  ========  ==========  ==========================================
TopMetal1                   6.0         61.56     vertical    top straps and the block's supply pins
Metal5, over each SRAM      2.0         30.24     horizontal  joins the SRAM's Metal4 supply pins
Metal5, in each tile        2.4         30.24     horizontal  tile straps, the tile's supply pins
Metal4, in each tile        0.84        48.0      vertical    joins the tile's rails to its straps
Metal1                      0.44        3.78      horizontal  cell rails
==========================  ==========  ========  ==========  ==========================================

The top drops TopVia1 onto the tile straps wherever a TopMetal1 strap crosses them. The SRAM supplies ``VDD!`` and ``VDDARRAY!`` are both on ``VDD``, and ``VSS!`` is on ``VSS``, so the block needs no second supply.

Layers and the block edge
-------------------------

The top routes signals on Metal1 to Metal5 and its grid on Metal5 and TopMetal1. Its abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip can route over the block on TopMetal2 alone. TopMetal2 is left entirely to the chip, for its own grid and its long wires.

The core sits 7.68 um inside the outline at the west and east edges and 7.56 um at the north and south edges. That margin holds no cells but carries the pin wires and the ends of the straps, and the abstract obstructs it like the rest of the outline. The block keeps no halo beyond its outline, so the spacing of the chip's cells and wires to the outline, and the access to the pins on Metal2, Metal3 and Metal4, are the chip's to keep.

IR drop
-------

The specification allows 3% of static IR drop per rail. The drops of the two levels add, so each level takes 1.5%:

========  ========  ====================================  ======================
Level     Limit     Measured                              Run
========  ========  ====================================  ======================
sss_tile  1.5%      0.094% (1.12 mV), worst rail          clean_04 (sign-off)
sss_top   1.5%      0.203% (2.44 mV), worst rail          clean_04 (sign-off)
========  ========  ====================================  ======================

Sign-off solves each level with ideal supplies at its own supply pins: the Metal5 straps of the tile and the TopMetal1 straps of the top. The top run counts each tile as the power of its own run. The drop in the chip's grid up to the TopMetal1 straps is outside these 3%.

The figures are estimates, because the currents come from the power at the typical corner (1.20 V, 25 C) of the workload bench run, with activity from a run without cell delays. That power is 138.8 mW for the whole block (27.71 mW for each tile), about 116 mA from 1.2 V (sign-off, clean_04).

Hand-off views
--------------

``make handoff`` gathers the views of both levels in ``build/handoff/sss_top`` and ``build/handoff/sss_tile`` and then reads them back (``make handoff-check``, below). ``scripts/write_views.tcl`` writes the LEF, the Liberty views and both netlists of a level from its final database, one corner a session. The Liberty views are timed with the clock tree propagated, with no driving cell and no load on any port, and on the flow's extraction with its capacitance scaled to sign-off's corners (1.12 at slow, 1.0 at typical, 0.88 at fast), which gives the same arcs as sign-off's extraction. ``write_timing_model`` keeps the SDC's drivers and loads in the arcs and the parent adds its own again, so the views written before release 1.1, with the 20 fF load in their SDC, gave the tile's clock-to-output 0.104 ns late at the slow corner and 0.042 ns late at the fast one.

===============================  ==========================================================  ================================
View                             Content                                                     Corners or modes
===============================  ==========================================================  ================================
``LEVEL.gds``                    final layout, merged with the tile and SRAM layouts
``LEVEL.lef``                    abstract: outline, pins with their antenna areas, supply
                                 straps, obstructions
``LEVEL_slow.lib``               interface timing model                                      slow_1p08V_125C
``LEVEL_typ.lib``                interface timing model                                      typ_1p20V_25C
``LEVEL_fast.lib``               interface timing model                                      fast_1p32V_m40C
``LEVEL.v``                      final netlist without supply pins and without the
                                 physical-only cells (fill, decap, taps), antenna diodes
                                 included
``LEVEL.pg.v``                   final netlist with ``VDD`` and ``VSS`` on every cell,
                                 physical-only cells included
``LEVEL_slow.spef``              parasitics from sign-off's extraction, maximum RC           slow_1p08V_125C
``LEVEL_fast.spef``              parasitics from sign-off's extraction, minimum RC           fast_1p32V_m40C
``LEVEL_func.sdc``               constraints with every budget resolved to numbers           func
``LEVEL_shift.sdc``              the same                                                    shift
``LEVEL_scan_chains.txt``        each chain's first and last flop and its length (at the
                                 top, the flops before and after the tile's chain)
===============================  ==========================================================  ================================

The top's GDS already holds the tiles and the SRAMs, and its LEF and Liberty views cover the whole block, so placing, routing and timing the block as a macro needs only the top's views. The top's netlists, however, instantiate ``sss_tile`` four times and hold none of its cells. Gate-level simulation, flat timing and LVS of the chip therefore also need the tile's ``sss_tile.v`` or ``sss_tile.pg.v`` and its SPEF, with the kit's SRAM models. The top's SPEF holds the top's own nets only, so a flat analysis reads the tile's SPEF once for each tile instance (``read_spef -path``).

The setup and hold arcs of the Liberty views carry the SDC's 5% derates. ``write_timing_model`` sets the derates aside while it writes a view, and a parent's ``set_timing_derate -cell_delay`` scales a block's delay arcs but never its check arcs (in OpenSTA only ``-cell_check`` reaches them). ``scripts/write_views.tcl`` therefore times each input's setup and hold margin again with the derates in force and writes it into the view. Setup margins are timed behind an ``sg13g2_buf_4``, hold margins with an ideal input transition, since the arcs are single values that do not follow the transition at the pin. The clock-to-output arcs stay without derates, because the parent derates them. Where a port's earliest clock-to-output path is more than 0.5 ps ahead of its latest, the arc is written twice, with the latest and the earliest delay, under the conditions ``clk`` and ``!clk``. A Liberty arc holds one delay, and OpenSTA keeps two arcs between the same pins only under different conditions. Nothing holds ``clk`` constant, so both arcs stay enabled and the earliest one serves min paths. With the kit's Liberty (0.1.4) every output of both levels needs the pair, because its cells give smaller pin capacitances for min delays. These are the hand-off views (``scripts/write_views.tcl`` with ``VIEWS_HANDOFF=1``). The tile views that the top's flow and sign-off of releases 1.1 and 1.2 read are plain ``write_timing_model`` views, kept as those releases were built, so ``make handoff`` writes the tile's hand-off views of those releases again into ``build/handoff-views``. ECO 2's top is built and signed off with ECO 2's tile hand-off views.

The abstract LEF carries, on every signal pin, the gate area that the pin reaches inside the block (``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``) and the diffusion area of the pin's drivers and antenna diodes (``ANTENNADIFFAREA``), both on the pin's layer. The figures are summed from the cells' antenna models in the routed database by ``scripts/lef_antenna.py``, and the file is read back in OpenROAD. With them a parent's ``check_antennas`` judges the nets that end at a block pin. Without them such a net has no gate and is skipped.

The Liberty views declare ``VDD`` and ``VSS`` as plain input pins with zero capacitance, not as ``pg_pin`` groups, because OpenROAD's ``write_timing_model`` writes them so. A tool that expects supply pins in a Liberty cell must be told to ignore these two.

The scan chain files are written by the stitch at global placement (``scan_chains.txt`` in each level's reports) and copied as they are.

Accuracy
~~~~~~~~

``make view-accuracy`` (run by ``make handoff``) times each level's slow and fast views against its hand-off netlist and SPEF in OpenSTA, port by port (the checks notes, section "Timing view accuracy"). Both sides read the SDC that the views are written with, its derates included, so the view is derated as any block instance is in a parent. No check arc may be optimistic by more than 1 ps, and a clock-to-output arc must agree within 10 ps either way, since it serves both the latest and the earliest arrival. Figures on the routed databases of release 1.2 (run ``views_01``, views written by this checkout with the platform's Liberty, differences in ns, positive when optimistic):

========  ======  ================  ================  =================  =================
Level     Corner  Setup, recovery   Hold, removal     Clock to output,   Clock to output,
                  optimism /        optimism /        latest             earliest
                  pessimism         pessimism
========  ======  ================  ================  =================  =================
sss_tile  slow    0.000 / 0.000     -0.013 / 0.064    +0.003             -0.002
sss_tile  fast    0.000 / 0.000     -0.003 / 0.013    +0.002             -0.002
sss_top   slow    0.000 / 0.000     -0.014 / 0.068    +0.003             -0.003
sss_top   fast    0.000 / 0.000     0.000 / 0.011     +0.003             -0.002
========  ======  ================  ================  =================  =================

Release 1.2's views were optimistic by up to 0.640 ns in setup (``scan_en`` at the top) and 0.202 ns in hold (``mem_read_data[33]`` at the tile) under the same judgement. The hold pessimism that remains comes from the ideal transition with which the hold margins are timed.

Until release 1.2 the plain netlist left out the antenna diodes, while the SPEF names their pins. OpenSTA then drops the part of each such net's parasitics beyond the missing pin, so release 1.2's netlist times those nets too fast (``lane_data[16]`` into ``u_config/roughness_threshold[0]``, 0.27 ns of input buffer delay against 0.50 ns with the diode's wire). That made the views look 0.31 ns optimistic in hold at ``lane_data[16]`` and ``lane_data[38]``. ``make handoff`` now writes the diodes into the netlist of either release, and the read-back fails on any SPEF warning. Hand-off folders written before this change keep the short netlist, which ``read_spef`` accepts with warnings only.

Read-back
~~~~~~~~~

``make handoff`` ends with ``make handoff-check``, which reads every view of both levels once in the tool that consumes it and fails if any check fails. Each check prints a PASS or FAIL line. The logs are ``openroad_LEVEL.log``, ``sta_LEVEL.log`` and ``klayout_LEVEL.log`` in ``build/handoff/logs``.

==========  ========================================  ====================================================================
Tool        Views read                                Checks
==========  ========================================  ====================================================================
OpenROAD    ``LEVEL.lef`` after the kit's LEF (the    read without error, a macro of class BLOCK, every signal pin with a
            top also after the SRAM and tile LEF)     shape, ``VDD`` and ``VSS`` pins, obstructions present
OpenROAD    ``LEVEL.pg.v``, linked to the LEF         every supply pin of every instance on a net, ``VDD`` and ``VSS``
                                                      nets present
OpenROAD    ``LEVEL_slow.lib``, ``LEVEL_typ.lib``,    read without error, voltage and temperature of the corner, the same
            ``LEVEL_fast.lib``                        signal pins as the LEF, timing arcs present (pins without an arc
                                                      are listed)
OpenSTA     ``LEVEL.v`` (the top linked with the      link without warning, no SDC warning (such as an object that
            tile's netlist), ``LEVEL_func.sdc``       matches nothing), one clock, ``check_setup`` clean, SPEF read
            with the slow SPEF, ``LEVEL_shift.sdc``   without warnings, every driver with a load annotated
            with the fast SPEF
KLayout     ``LEVEL.gds``                             one top cell named for the level, bounding box equal to the LEF
                                                      outline, four tiles and four SRAMs with layout in the top, no
                                                      child cell empty or undefined
==========  ========================================  ====================================================================

``make handoff-check-fails`` shows that each read-back fails on a broken copy of the views: a pin removed from the tile's LEF, a func SDC that names a port the tile does not have, and the tile's GDS in place of the top's.

The read-back does not time the block or judge any delay (the accuracy check above compares the Liberty arcs with the netlists). It runs no DRC or LVS on the copied GDS and does not compare the GDS with the netlists or the LEF pins with the layout. DRC and LVS were run by sign-off on the layouts that it was given. The func SDC is read only with the slow SPEF and the shift SDC only with the fast one, the plain netlist is not compared with the one with supply pins, and the scan chain files are not read.

ECO 1
-----

Release 1.2 is release 1.1 with ECO 1, which puts the code of the broken malformed-packet rule into ``site_data[50:48]`` of the error record (the interface description, sections "Malformed packets" and "Site records"). Release 1.1 sends 0 there in every record. The ECO is an edit of release 1.1's routed top (the specification, section "ECO 1"); the tile is untouched.

At the ports
~~~~~~~~~~~~

- ``site_data[50:48]`` of an error record carries the cause code, 1 to 7. Site and no-site records keep 0 there. In release 1.1 the three bits are tied low; in release 1.2 each is driven by a register of the record output through an output buffer beside its pin, like the other record bits.
- No port is added or removed, and no pin moves: the ``[frozen]`` check of the ECO's sign-off keeps the ports, pin shapes and outline of release 1.1. Port budgets, ``s_axis_tready``, ``site_valid``, ``status_busy``, ``status_error`` and the sequence number behave as in release 1.1.
- The clock-to-output arcs change within their budgets (views of clean_05, 20 fF load, read as in section "Budgets"):

  =======================  ====================  ====================
  Port                     slow, 1.1 -> 1.2      fast, 1.1 -> 1.2
  =======================  ====================  ====================
  ``s_axis_tready``        2.38 -> 2.34          1.00 -> 0.97
  ``site_data``            2.42 -> 2.61          1.06 -> 1.13
  ``site_valid``           2.97 -> 3.29          1.23 -> 1.31
  ``status_busy``,         3.18 -> 3.18          1.34 -> 1.34
  ``status_error``
  =======================  ====================  ====================

  The latest ``site_data`` arc is now one of the three new bits. ``site_valid`` is later because its register now also drives an inverter of the new record logic (``u_output/eco1_067``), and the repair resized it to ``sg13g2_sdfrbpq_2``. The setup and hold arcs of the stream and record inputs change by at most 0.01 ns at either corner, and those of ``rst_n`` and ``test_mode`` by up to 0.05 ns. The output budget of ``site_data`` and ``site_valid`` (3.9 ns) holds in sign-off (+0.189 ns worst setup slack over all paths).
- Scan: the six new flops are scan flops in four of the top's chains (0, 1, 6 and 7, two flops each in chains 0 and 7), which now hold 2,176 to 2,178 flops (17,413 in all, against 17,407). The scan ports, modes and chain order rules are unchanged. The chain file of release 1.2 gives the new lengths.
- Insertion: ``clk`` pin to ``s_axis_tready`` 2.522 ns, stream port registers 1.460 ns, port registers within 0.448 ns of the mean, the top's registers 1.163 to 1.842 ns (``make eco1-checks``, clean_05). The tile's tree and its pins are unchanged.
- IR drop 0.210% (2.52 mV) at the top, and 138.87 mW at the typical corner (sign-off, clean_05).
- Flat timing of both netlists with the ECO's top: func setup +0.189 ns, hold +0.092 ns; shift setup +13.328 ns, hold +0.092 ns (clean_05).

Which views replace which
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's views keep the file names of release 1.1, in a folder of their own. Every view of ``sss_top`` is replaced as a whole, and every view of ``sss_tile`` stays the same:

=============================================  =============================================  ===================================
Release 1.1 (``build/handoff``)                Release 1.2 (``build/handoff-1.2``)            Change
=============================================  =============================================  ===================================
``sss_top/sss_top.gds``                        ``sss_top/sss_top.gds``                        replaced: the ECO's cells and wires
``sss_top/sss_top.lef``                        ``sss_top/sss_top.lef``                        replaced: same outline, pins and
                                                                                              straps
``sss_top/sss_top_{slow,typ,fast}.lib``        ``sss_top/sss_top_{slow,typ,fast}.lib``        replaced: new arcs on
                                                                                              ``site_data[50:48]``, others as above
``sss_top/sss_top.v``, ``sss_top.pg.v``        ``sss_top/sss_top.v``, ``sss_top.pg.v``        replaced: the ECO's cells
``sss_top/sss_top_{slow,fast}.spef``           ``sss_top/sss_top_{slow,fast}.spef``           replaced: the ECO's sign-off
                                                                                              extraction
``sss_top/sss_top_{func,shift}.sdc``           ``sss_top/sss_top_{func,shift}.sdc``           replaced: the same constraints,
                                                                                              budgets resolved on the new database
``sss_top/sss_top_scan_chains.txt``            ``sss_top/sss_top_scan_chains.txt``            replaced: four chains longer
``sss_tile/*``                                 ``sss_tile/*``                                 the same views, written again from
                                                                                              the same tile
=============================================  =============================================  ===================================

A chip that used release 1.1 takes every ``sss_top`` file of release 1.2 together: the netlist, SPEF and Liberty of one release do not match the GDS or netlist of the other. The tile's files need not change, since they are written from the same tile database, and flat analysis reads them as before. ``make handoff`` read release 1.2 back like release 1.1 (``read_views``, ``read_sdc`` and ``read_gds`` PASS at both levels), and the top's slow and fast views agree with its netlist and SPEF within 7 ps on every clock-to-output arc. Their input arcs carry no OCV, as in release 1.1 (section "Hand-off views"), and are optimistic by up to 0.191 ns (setup) and 0.090 ns (hold) at the slow corner (clean_05).

ECO 2
-----

Release 1.3 is release 1.2 with ECO 2, which signs both levels off with the kit's standard-cell Liberty, revision 0.1.4, in place of the flow platform's 0.1.3 (the specification, section "ECO 2"). The RTL, the function and the ports are those of release 1.2. Both levels were repaired on their routed databases: the tile from release 1.1's tile, the top from release 1.2's top with the new tile.

Library revision
~~~~~~~~~~~~~~~~

Every view of release 1.3 is characterized with the kit's own Liberty (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4) and the kit's SRAM Liberty, at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C (the SRAM's fast view is at -55 C). Sign-off of both levels and the project's own checks read the same files. A chip timed with 0.1.3 should take release 1.2. Mixing revisions misstates the block by the difference between the libraries, which on the released databases was 0.07 ns of setup at the tile and 0.29 ns at the top (run eco2_01).

At the ports
~~~~~~~~~~~~

- No port, pin or strap changes: the ``[frozen]`` check of both ECO configurations keeps the ports, pin shapes and outline of the release databases.
- Port budgets and their reference registers are unchanged. The clock-to-output arcs move with the library, by 0.02 to 0.05 ns. Latest arcs of the top's views, worst bit of each group, in ns, as view accuracy times them (20 fF load, the parent's 5% derate):

  =======================  ====================  ====================
  Port                     slow, 1.2 -> 1.3      fast, 1.2 -> 1.3
  =======================  ====================  ====================
  ``s_axis_tready``        2.46 -> 2.48          1.02 -> 1.04
  ``site_data``            2.74 -> 2.79          1.19 -> 1.22
  ``site_valid``           3.45 -> 3.50          1.37 -> 1.41
  ``status_busy``          2.86 -> 2.90          1.23 -> 1.27
  ``status_error``         3.34 -> 3.37          1.40 -> 1.42
  ``scan_out``             3.08 -> 3.11          1.26 -> 1.29
  =======================  ====================  ====================

  Release 1.2's figures here are those of its views as ``make handoff`` now writes them (run eco2_02), so both columns are timed the same way.
- Scan: no chain changes. The six clock twins of the tile take registers of their own gate clones only, and no flop is added, so the chain files of releases 1.1 and 1.2 hold.
- Insertion (``make eco2-checks``, run eco2_02): ``clk`` pin to ``s_axis_tready`` 2.551 ns, stream port registers 1.500 ns (the limit is 1.5 ns), port registers within 0.450 ns of the mean, the top's registers 1.201 to 1.880 ns, the tile's tree 1.339 ns and its registers up to 2.510 ns from the block's ``clk`` pin. The tile's tree gained six twins: three gate clones and their leaf buffers.
- Flat timing of both netlists with 0.1.4: func setup +0.049 ns, hold +0.074 ns; shift setup +13.208 ns, hold +0.074 ns (run eco2_02). Sign-off reads +0.049 / +0.076 ns at the top and +0.017 / +0.036 ns in the tile.
- IR drop 0.211% (2.53 mV) at the top and 0.096% in the tile; 141.51 mW at the typical corner (sign-off, run eco2_02).

Derating the views
~~~~~~~~~~~~~~~~~~

The chip derates the block's instance as any cell: ``set_timing_derate -cell_delay`` (and ``-net_delay`` on its own nets) scales the clock-to-output arcs, which are written without derates. The setup and hold arcs already carry the block's own 5% derates on its internal paths, so no ``-cell_check`` derate should be applied to them. A chip that uses more than 5% of OCV must add the difference to the block's check arcs itself. The views assume propagated clocks at the parent; with an ideal clock OpenSTA subtracts the block's clock tree path from its hold checks. On release 1.3's hand-off (run eco2_02) view accuracy found no check arc optimistic at either level or corner (hold pessimism up to 0.068 ns from the ideal transition), and clock-to-output within 3 ps of the netlists.

Antenna data
~~~~~~~~~~~~

The abstract LEF of each level carries ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on every signal pin (section "Hand-off views"). The top's sign-off now judges the top's nets into the tile pins, which release 1.2 left unjudged. The flow's antenna check found three of them over the ratio on release 1.2's top, and ECO 2 put ten diodes on them. The chip's own antenna check judges its nets into the block's pins the same way.

Which views replace which
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's views are in ``build/handoff-1.3`` with the file names of the earlier releases. Every file of both levels is replaced, and the files of one release never mix with those of another:

=============================================  ===================================================
Release 1.3 (``build/handoff-1.3``)            Change against release 1.2
=============================================  ===================================================
``sss_tile/sss_tile.gds``, ``sss_tile.v``,     the tile's ECO: six clock twins, two buffers, two
``sss_tile.pg.v``, SPEF                        cells sized up
``sss_tile/sss_tile.lef``                      same outline, pins and straps, antenna areas added
``sss_tile/sss_tile_{slow,typ,fast}.lib``      0.1.4, check arcs with derates, earliest arcs
``sss_tile/sss_tile_{func,shift}.sdc``         the same constraints, budgets resolved again
``sss_top/sss_top.gds``, ``sss_top.v``,        the top's ECO and the new tiles
``sss_top.pg.v``, SPEF
``sss_top/sss_top.lef``                        same outline, pins and straps, antenna areas added
``sss_top/sss_top_{slow,typ,fast}.lib``        0.1.4, check arcs with derates, earliest arcs
``sss_top/sss_top_{func,shift}.sdc``           the same constraints, budgets resolved again
``*_scan_chains.txt``                          unchanged
=============================================  ===================================================

``make handoff`` also writes the views of releases 1.1 and 1.2 again in the same form, with their own databases and the 0.1.3 Liberty (the tile's in ``build/handoff-views``). The views that the top's flow and sign-off of those releases read stay as the releases were built.

What rests on a model
---------------------

These results rest on a typical-only or abstract model, and are estimates:

- Power and IR drop use the typical corner only, and zero-delay activity, so glitch power is left out.
- The top's sign-off timing uses the tile's Liberty views, not its netlist. The project's flat timing of both netlists (``make flat-timing``) gives func setup +0.102 ns at the slow corner and func hold +0.092 ns at the fast corner, and shift setup +13.391 ns and hold +0.092 ns (clean_04), against +0.102 and +0.147 ns in the top's sign-off.
- The Liberty views of the top handed to the chip are interface models of the same kind. They time the tiles by the tile's own views, so an error in those views carries into them.
- The SRAM is timed by the kit's Liberty, whose fast view is at 1.32 V and -55 C, for a fast corner that is signed off at -40 C.
- Releases 1.1 and 1.2 are timed, in the flow, in sign-off and in the project's checks, with the Liberty revision 0.1.3 that the flow's platform folder holds, and their views are characterized with it. Release 1.3 is timed and characterized with the kit's revision 0.1.4 (section "ECO 2").
