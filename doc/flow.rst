Tile flow and constraints
=========================

The tile (``sss_tile``) is hardened once with OpenROAD-flow-scripts on IHP SG13G2 and placed four times in ``sss_top``. It holds logic only, routes on Metal1 to Metal4 and brings its supply out on Metal5. This note gives the tile's flow up to placement, the constraints of both levels and how the tile's port budgets follow from the top's.

Running it
----------

Every target runs from the repository root and writes under ``build/`` (ORFS work area ``build/orfs``).

==============================  ===================================================================
Target                          Does
==============================  ===================================================================
``make tile-synth``             Yosys synthesis, then the cell count report
``make tile-floorplan``         outline, pins and power grid
``make tile-global-place``      global placement, ending in the placed check
``make tile-place``             detailed placement and timing repair
``make tile-timing``            worst paths of a stage (``TILE_STAGE=3_6_place_repair_timing``)
``make tile-picture``           layout picture of a stage, cells coloured by module, spare groups highlighted
``make tile-abstract``          LEF and Liberty views for the top, one corner a session
``make check-floorplan``        both placed levels against their floorplan targets
``make check-floorplan-fails``  the same check on a misplaced pin and on a missing spare group
``make bench``                  ``signoff --only lock,design,bench`` at both levels
``make early``                  ``signoff --early`` on the placed tile and the synthesized top
``make ci``                     what CI runs, about 8 minutes on 4 threads
==============================  ===================================================================

Reports land in ``build/orfs/reports/ihp-sg13g2/sss_tile/base``: ``cell_count.txt``, ``timing_STAGE.txt`` and ``STAGE_modules.png``. Each stage leaves its database in the results folder beside them.

Settings
--------

Settings common to both levels stand in ``flow/common/common.mk``, and each level's ``config.mk`` includes it.

- Synthesis keeps the hierarchy (``SYNTH_HIERARCHICAL = 1``), so the report can give the window file's area by module. It maps with the area script (``ABC_AREA = 1``) against the slow Liberty at 8.000 ns, which gives faster logic on this kit than the delay script. The ABC buffers are removed at the floorplan (``REMOVE_ABC_BUFFERS = 1``) and left out of the logic cell count.
- The clock gates are instances of ``sg13g2_slgcp_1`` in ``sss_clock_gate``. The kit lists that cell as dont_use, which only keeps the resizer from picking it, so the instances stay.
- The standard cells are timed with the kit's own Liberty, revision 0.1.4, from synthesis on (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``), with the platform's LEF. Two corners are loaded in every stage (``CORNERS = slow fast``), so repair sees setup at the slow corner and hold at the fast one.
- The releases are built at 8 threads (``NUM_CORES`` and ``TOP_CORES``, the Makefile's defaults). The placer and router repeat their results exactly only at the same thread count.
- Tracks are 0.48 um across and 0.42 um up on Metal1 to Metal5 (``flow/common/tracks.tcl``), on the cell grid. The kit's own tracks miss it.
- Global routing reduces Metal2 by 0.65 and the layers above by 0.15 (``flow/common/fastroute.tcl``). With Metal5 in use (the top) Metal3 gets 0.5.
- The repair step after detailed placement runs in a fresh session, so ``flow/common/dont_use.tcl`` sets the kit's dont_use list again before it.
- The clock tree takes at most 8 sinks a cluster (the kit's fanout limit of 8 binds the tree too) and a buffer distance of 200 um. The tile's own settings differ (below).
- After the tree, ``flow/common/cts_repair.tcl`` reads the SDC again with the tree built, repairs setup and hold, and runs ``flow/common/gate_hold.tcl``. The resizer leaves many enable pins of the clock gates alone, so that script puts a delay cell on the shortest path to each enable that misses hold, at the cell input with the most setup slack, choosing the longest of ``sg13g2_dlygate4sd3_1``, ``sd2`` and ``sd1`` that the slack pays for at the slow corner. A weak driver of an enable net with no such room is sized up first.
- Before the final stage, ``flow/common/wire_order.py`` (in ``make tile-final`` and ``make top-final``) repairs the order of the router's paths in ``5_route.odb``. The extractor rebuilds each net's tree from the router's two-point paths (odb's ``orderWires``), and for some orders it leaves a piece of a net outside the tree although the shapes touch: in every release 3.0 tile up to run split, one or two spare tie-low nets had a pin on an island of its own in sign-off's extraction, while the routing check and LVS found them whole. The step runs ``orderWires`` on a scratch copy, and writes the paths of each net that it splits in reversed order, then in up to seven seeded shuffles, until every net is one tree. It compares each repaired net's paths, as the DEF writer gives them, with the router's, fails on any difference or on a net still split, and writes the database only if it repaired a net (report ``5_4_wire_order.txt``). On run split's routed tile it repaired ``spare_16_lo`` and ``spare_08_lo`` with the reversed order, and an extraction of the result with sign-off's rules left no island. ``make wire-order-fails`` adds a floating Metal2 piece to one net of the routed tile (``tests/cases/wire_order_open.py``) and shows the step failing on it.
- After detailed routing each level runs an ECO on the routed database (``POST_DETAIL_ROUTE_TCL``) that judges on its own extraction (OpenRCX in a session of its own, at sign-off's corner capacitance), and the changed nets are routed again with antenna repair. The tile's (``flow/common/eco_hold.tcl``) first splits every gate clone over 0.2 ns of slew at the slow corner (``SSS_ECO_CLOCK_SLEW``) and every leaf buffer that the twins take over 8 loads, as the top's does, since the kit's one scan clock gate, ``sg13g2_slgcp_1``, left 6 flop clock pins at 152 ps in release 3.0's run fin. It then repairs hold in func and shift mode to 0.08 ns (``SSS_ECO_HOLD_MARGIN``), then setup, then slew and capacitance, and setup once more with a 0.05 ns margin, since the last ``repair_design`` met the fanout limit with ``sg13g2_buf_1`` trees that cost ``lane_advance``'s gate enables over 1 ns in run half6. The top's (``flow/sss_top/eco.tcl``) splits clock drivers with more than 8 loads or a slow edge, balances the port registers on the extraction (``flow/sss_top/port_balance.tcl``, below), repairs setup to a 0.1 ns margin (``SSS_ECO_SETUP_MARGIN``) and hold in shift and func mode to 0.15 ns. The margin was set when the tile's fast view read its clock-to-output 0.05 ns later than the tile's netlist (run ``top_07``). That error is gone since the views are written without the SDC's port loads (run ``clean_04``), and the views now carry the 5% derates in their input arcs (integration notes, section Hand-off views, and run ``views_01``). Last before each route, ``flow/common/electrical_repair.tcl`` takes the nets over a slew, capacitance or fanout limit from the extraction's violator list and sizes up or buffers their drivers (for fanout, a buffer takes the half of the loads farthest from the driver), since ``repair_design`` judges nets on its placement estimate (run ``top_07``: the selector's 18 slew and 6 capacitance misses of ``clean_01`` cleared). Each later round starts with the clock split on the extraction, extracts again if it split a driver, and only then repairs, so that the repairs see a gate twin's load on its enable net: in run ``top_08`` the split came after the repairs, and one gate twin took setup from +0.127 to -0.189 ns and left an enable buffer with 9 loads. Up to two closing rounds follow while setup, hold, slew, capacitance, fanout or a clock driver's slew reads a violation, because each routing moved the slack by up to 0.25 ns in run top_05d. Setup repair in the ECO keeps every buffer (``-skip_buffer_removal``): in the same run a removed buffer's merged net stopped the incremental router with signal 11.

  The port balance judges each clock driver of a port register on the extraction, with the figures of the project's clock report: a driver whose earliest port register lies more than 0.40 ns (``SSS_PORT_OFFSET``) before the mean of the top's registers gets ``sg13g2_buf_4`` pads between it and its loads, as many as bring that register inside while its latest register stays within 0.40 ns after the mean and a stream register within 1.42 ns (``SSS_STREAM_LIMIT``). Only a driver whose loads are all registers is padded. A driver whose latest port register lies beyond its limit loses pads of the tree stage from the chain straight above it, while its earliest stays inside. The tree stage balances the same registers on placement parasitics, which read the stream spokes 0.2 to 0.32 ns late and the pads early, by a different amount on each spoke: in run clean_12 two stream gate clones of two registers, estimated among the latest stream registers, came earliest once routed (1.144 ns against a mean of 1.666 ns in the flow's extraction, and 0.502 ns in sign-off's port window), and ``beat_valid``, padded by eight buffers from beside the clk pin, came at 1.536 ns. The 0.40 ns leaves room for the 0.02 ns by which the flow's extraction and sign-off's read the window apart (runs clean_11 and clean_12) and for the later repair rounds.

  A pad's step at the registers depends on the driver's load, and pads read short before they are routed, so the count is set in three parts. The first count takes 0.08 ns a pad for the pads wanted and 0.13 ns for the room below the limit. One round then extracts again, measures each padded driver's own step (the mean move of its earliest and latest register, divided by its pads), and sets its count to the least that leaves 0.04 ns inside both ends of its window, or else to the count that leaves the most. Pads are added below the last one or the last one is taken out. Each later repair round of the ECO (``port_balance_routed``) sets the counts again in the same way on the routed extraction, where a pad counts at the routed delay of the driver's last pad, before that round's repairs. The stream window is only 0.07 to 0.12 ns wide in the flow (from the mean of 1.70 to 1.77 ns less 0.40 ns, up to 1.42 ns), less than one routed pad.

  Before routing, a new pad's nets are estimated at one point, and the driver's net keeps its old wire to the registers. In release run clean_18 the balance read 0.10 to 0.13 ns a pad there and left three-pad stream chains at 1.42 to 1.44 ns, and the final extraction read those chains at 1.49 to 1.52 ns, with each routed pad at 0.135 to 0.155 ns at the slow corner (``stream_insertion_max_ns`` 1.520 against 1.5). A pad's own delay exceeds its step below a driver of several registers, because the pad takes the registers' load off the driver, which then drives faster. On a scratch copy of release 2.2's routed top (run clean_16), timed at the slow corner with placement parasitics, taking out each of the 12 pads below a clone of four registers moved them by 0.080 to 0.097 ns, against 0.159 to 0.162 ns of the pad's own delay. With one fixed figure a pad, run clean_17's three pads at 0.08 ns took a stream clone to 1.518 ns, and run T7c's room at 0.13 ns a pad left a stream register 0.527 ns before the mean.

  The ``s_axis_tready`` register stays out of repair, so the port balance also pads its clock until the port's hold at the fast corner reads 0.10 ns (``SSS_READY_HOLD``), while its pin stays within 2.4 ns of ``clk`` at the slow corner (``SSS_READY_LIMIT``) and the register within the stream limit. ``flow/sss_top/ready_hold.tcl`` reads the hold, the pin's arrival and the rising-edge delay of every clock pad in the design (``clock_pad_*``, ``port_pad_*``) on a copy of the database, in one session for each corner with only that corner's Liberty and scaled ECO extraction loaded and the SDC in func mode, as sign-off times it. With both corners in one session the SDC can take another reference register for the port's budget than sign-off does. A pad counts at the least delay at the fast corner and the largest at the slow corner, since the register has a clock net of its own and a pad moves it by about its own delay. At the port balance the design holds only the tree stage's pads (16 in clean_16). A session that fails, or a log without its line, stops the ECO (FLW 99). On clean_16's routed top with the ECO's final extraction:

  ===================================================  =================  =================
  Figure                                               Fast corner        Slow corner
  ===================================================  =================  =================
  ``s_axis_tready`` hold, one corner a session         +0.055 ns
  ``s_axis_tready`` hold, both corners in one session  +0.045 ns
  ``s_axis_tready`` hold, sign-off                     +0.055 ns
  ``s_axis_tready`` pin from ``clk``                                      2.093 ns
  Clock pad delay, rising edge, 34 pads                0.047 to 0.070 ns  0.121 to 0.204 ns
  Step at the ready register from its pad              0.067 ns           0.180 ns
  ===================================================  =================  =================

  Sign-off read its own extraction of the same layout. In the two-corner session the port's budget came from ``u_selector/u_list/g_entry[6].held[8]``, clocked at 0.698 ns, where sign-off took ``u_selector/g_block[1].u_block/g_block[0].best_score[7]`` at 0.688 ns. The tree stage's 15 pads alone give the same least and largest delays as all 34. The step was timed with placement parasitics on a scratch copy with the pad taken out, against the pad's own 0.069 and 0.193 ns there. The measured 0.047 and 0.204 ns replace the fixed 0.04 and 0.10 ns of release 2.2.

The tile's clock tree
~~~~~~~~~~~~~~~~~~~~~

Every tile register except three sits behind one of 43 clock gates, and one gate can serve registers all over the tile (the line buffer's gate drives 1,056 flops). Built as it stands, a register sees a tree to the gates, the gate, and a second tree under the gate, 1.79 to 1.95 ns at the slow corner against the plan's 1.2 ns. We rebuild the tree so that the gates are its leaves:

- ``flow/common/clock_gates.tcl`` (``PRE_CTS_TCL``) splits every gate's registers by halving the group along its longer side until each part holds at most 6 registers within a half-perimeter of 60 um, adds a clone of the gate for each part, and places every gate at the centre of its registers. The 43 gates become 1,132. A spare group's gate is LOCKED and stays in its group, clocked from the tree like the others. A gate that clocks other gates (from release 3.0 the tile's front end gate, ``u_mask/u_front_gate``) is split last, so that its parts are made of the clones of the gates behind it, with the same limits. The spare groups' gates take the net of the clock port, not the gate clock that most gates share, since the front end's gates outnumber the others. The top's stream gates are cloned again by the same procedure (``clone_gate``). Their enable and scan enable nets are buffered again by ``repair_design``.
- The tree builder is given ``clk`` alone (``-clk_nets clk`` in ``CTS_ARGS``), so it builds one tree to the gates and leaves the gated nets unbuffered. Each gate drives its registers directly, which also keeps every clock net within the kit's fanout of 8.
- The gates count as macro sinks in the tree builder, so their clustering is set with ``-macro_clustering_size 8`` and ``-macro_clustering_max_diameter 100``, and buffers are placed every 400 um.

The runs behind these choices are in ``runs/tile_05_clock_gates.rst``.

The placed check
~~~~~~~~~~~~~~~~

Global placement ends in ``flow/common/placed_check.tcl``, which stops the flow on any finding:

- a line of ``check_setup`` (unconstrained endpoints, unclocked registers, missing port delays, loops);
- a name in the level's SDC that matches nothing (the file is read again, because the database only keeps what matched);
- a macro that is not fixed, lies outside the core, is off the manufacturing grid, overlaps another or has an orientation outside ``SSS_MACRO_ORIENTATIONS``;
- a supply pin that is not on a supply net of its kind, or a supply net that ``check_power_grid`` finds broken.

Timing-driven placement adds buffers with no supply connection, so the check runs ``global_connect`` first. The cells are not on their rows yet, so the grid check leaves out the rail contacts (``-floorplanning``).

Constraints
-----------

Each level has one SDC (``constraints/sss_tile.sdc``, ``constraints/sss_top.sdc``) that reads the sign-off mode from ``SIGNOFF_MODE``. The flow reads it with no mode, which leaves ``scan_en`` and ``test_mode`` free, so repair covers functional and shift paths in one pass. Sign-off sets the mode.

=====  ========  ==================================  =====================
Mode   Period    Case analysis                       Port budgets
=====  ========  ==================================  =====================
flow   8.000 ns  none                                func
func   8.000 ns  ``scan_en`` 0, ``test_mode`` 0      func
shift  40 ns     ``scan_en`` 1, ``test_mode`` 1      20 ns on every port
=====  ========  ==================================  =====================

Both levels share these settings:

- clock ``clk`` on its port, uncertainty 0.26 ns for setup and 0.05 ns for hold;
- derates of 5% early and late on cells and nets;
- every input driven by ``sg13g2_buf_4`` (``clk`` too) and every output loaded with 20 fF;
- port delays counted from the mean clock arrival of the level's own registers (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``), which is the clock port itself until the tree is built.

Top ports
~~~~~~~~~

======================================================  ======================  ===============
Ports                                                   func, max (min 0)       shift
======================================================  ======================  ===============
``s_axis_*`` (in and out)                               5.2 ns                  20 ns
``site_*``, ``status_*``                                3.9 ns                  20 ns
``rst_n``, ``test_mode``, ``scan_en``, ``scan_*``       4.35 ns                 20 ns
======================================================  ======================  ===============

The budgets are derived in the specification, section "125 MHz grade (release 2.0)". ``s_axis_tready`` must also reach its pin within 2.5 ns of the ``clk`` pin, insertion included. The SDC cannot state a bound from the clock pin, so the project's port timing script holds it after the clock tree. Sign-off's modes keep the port's budget from the mean, and the flow's own mode times it from the ideal ``clk`` edge, so that repair works towards the 2.5 ns. Its maximum there is 2.7 ns, which the repairs' 0.3 ns setup margin holds to 2.4 ns. Its minimum is 1.0 ns, derived below.

Hold bound on ``s_axis_tready`` in the flow mode
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off times the hold of ``s_axis_tready`` with a minimum output delay of 0 ns from the register nearest the mean clock arrival M of the top's own registers. At the fast corner the check asks for the data to reach the pin at least M plus the 0.05 ns hold uncertainty after the ideal clock edge. The flow's mode counts the port from the ideal edge, where a minimum output delay of -M asks for the same, so -M is the same check and a larger magnitude is stricter. OpenSTA takes the reference register's early clock arrival for a hold check, which lies below M by half of that register's early-to-late spread (0.687 against 0.755 ns in clean_13). A minimum of -M is therefore already about 0.07 ns stricter than sign-off.

========  ======  ===============================  ============================
Run       Corner  Mean clock arrival, top          ``s_axis_tready`` hold slack
========  ======  ===============================  ============================
clean_11  fast    0.739 ns                         +0.111 ns
clean_12  fast    0.756 ns                         +0.059 ns
clean_13  fast    0.755 ns                         +0.064 ns
clean_13  slow    1.588 ns                         +0.280 ns
========  ======  ===============================  ============================

The figures are sign-off's, in func mode (shift mode agrees within 1 ps). The fast-corner mean moved by 0.018 ns over the three builds, so the flow's -1.0 ns is 0.24 to 0.26 ns stricter than the mean and 0.31 to 0.34 ns stricter than the bound that sign-off applies. The flow's final report shows the port as its one hold miss (-0.238 ns in clean_13). Hold repair left the path as it was (the register and its output buffer), so the margin cost no cell, and sign-off judges the port.

Tile constraints
~~~~~~~~~~~~~~~~

Every tile port is launched or captured by a register of the top, and both levels hang on one clock tree. The tile's SDC counts every budget from the mean clock arrival of the tile's own registers, so the budgets depend on where the top's registers clock against the tile's.

The plan allotted 1.2 ns at the slow corner to the top's tree up to a tile's ``clk`` pin and 1.2 ns to the tile's own tree. The built trees of release 1.1 did not meet those figures, and the allocations were derived again from them:

- The tile's own tree measured 1.010 to 1.327 ns (tile_06 run 3) and 1.041 to 1.341 ns (tile_07 run 5) in ``make tile-clock``, which counts from a ``sg13g2_buf_4`` model on the port. About 0.2 ns of that is the model driving the 570 um trunk from the north-edge pin, which the top's ``sg13g2_buf_16`` spokes drive in the built design. The tile's allocation is **1.4 ns** with that model. From release 3.0 the tile's tree has ``sg13g2_buf_8`` below its root, and the mask front end's registers clock through the front end's own gate ahead of their unit gates (0.19 ns at the slow corner in run r30): ``make tile-clock`` measured 1.071 to 1.735 ns on run r30b's tile, so the allocation is **1.8 ns**. The tile's SDC counts its budgets from the mean of its registers, and each tile pin keeps its own spoke from ``clk`` at the top, so the later front end reaches the top's timing through the tile's views, which the top's sign-off reads, and through ``make flat-timing``; ``make top-clock`` still holds a tile register's insertion, the latest tile pin plus the tile's tree, to 4.6 ns.
- The top's spokes reach the tile pins at 0.71 to 1.22 ns at global route (top_05), and 0.62 to 1.25 ns extracted (top_04). Tile 0 is the farthest from the clk pin. The allocation is **1.3 ns**.

The input budgets of release 2.0 come from measured arrivals instead. Run grade_01 timed the sign-off netlists and SPEF of release 1.3's tile and top flat at 8.000 ns, with the 5% OCV, and measured each arrival at a tile pin from the mean clock arrival of that tile's own registers, which is where the tile's SDC counts from. Worst of the four tiles, in ns:

=============================  ===================  =====================
Input                          Latest, slow corner  Earliest, fast corner
=============================  ===================  =====================
``rst_n``                      2.795                +0.411
``scan_in``                    2.508                -0.028
``lane_data``                  2.390                -0.187
``west_in``                    1.851                +0.052
``east_in``                    1.572                -0.126
``lane_advance``               1.238                +0.007
``mem_read_data``              1.236                -0.284
``lane_config_index``          0.72                 -0.191
``lane_config_valid``          0.72                 -0.181
=============================  ===================  =====================

``tile_index`` is tied at the top, and ``test_mode`` and ``scan_en`` are held by case analysis in func mode, so they have no functional arrival.

The budgets:

- An input arrives no later than 2.795 ns (``rst_n``). The maximum input delay is **3.0 ns**, which covers every latest arrival with 0.2 ns or more, and the tile keeps 8.000 - 0.26 - 3.0 = 4.74 ns from the pin to its registers.
- SRAM read data arrives earliest, at -0.284 ns, from the read data register beside its macro. Every other input arrives at -0.191 ns or later. The minimum input delay was set at **-0.25 ns**, which covers every earliest arrival but that of SRAM read data with 0.06 ns or more, and **-0.35 ns** on ``mem_read_data``, 0.066 ns below its arrival. The built tops then moved these arrivals with their trees to the tile pins (below), and the configuration inputs and the read data were given 0.1 ns more: **-0.35 ns** on ``lane_config_index`` and ``lane_config_valid``, and **-0.45 ns** on ``mem_read_data``.
- An output gives the top 4.9 ns from the tile pin to its register's setup, and the tile's register launches up to 1.1 ns late, so the output delay stays **6.0 ns**, and the tile keeps 8.000 - 0.26 - 6.0 = 1.74 ns from its register to the pin. Every tile output comes from a register. In grade_01 no top path from or to a tile pin had less than 0.5 ns of setup slack at 8.000 ns.
- The minimum output delay stays **0 ns**. The top's hold repair, judged by its sign-off at the fast corner in both modes, carries the paths from the tile outputs (review case C1).

Until release 1.3 the inputs had 3.5 ns and -0.5 ns. The -0.5 ns asked for about 0.2 to 0.3 ns more hold than any input needs, and the tile's own run repaired hold against it with delay cells on the inputs. Those cells sit on the tile's worst setup path at 8.000 ns, ``lane_config_index[0]`` to ``u_config/u_word0_gate/u_gate_clone1/GATE`` at -0.678 ns in grade_01: three ``sg13g2_dlygate4sd3_1`` (``hold11788``, ``hold11517`` and ``u_config/hold11518``) of 2.24 ns at the slow corner, after an input delay of 3.5 ns. A smaller clock step in the top would not remove them, since they are sized in the tile's own run (review finding 15). With the new budgets the tile's hold is repaired again, and the path also gains 0.5 ns of input delay. In the tile of run grade_02 it keeps one delay cell of 0.841 ns and +0.620 ns of setup slack.

The earliest arrivals move with the top's clock tree, since each tile pin has its own spoke and the budgets count from the mean of that tile's registers. Flat timing at the fast corner of the release runs found:

=======================  ======================  ======================  ==============
Input                    clean_08                clean_11                minimum delay
=======================  ======================  ======================  ==============
``lane_config_valid``    -0.157 ns (tile 0)      -0.257 ns (tile 0)      -0.35 ns
``lane_config_index``    -0.145 ns (tile 0)      -0.246 ns (tile 0)      -0.35 ns
``mem_read_data``        -0.241 ns (tile 0)      -0.325 ns (tile 0)      -0.45 ns
``lane_data``            -0.146 ns (tile 0)      -0.194 ns (tile 0)      -0.25 ns
=======================  ======================  ======================  ==============

In clean_11 tile 0's registers were clocked 0.07 ns later than in clean_08 (mean 1.072 against 1.003 ns at the fast corner), and ``lane_config_valid`` came 7 ps before its budget of -0.25 ns, while flat hold was met with +0.082 ns. The configuration inputs and the read data therefore get 0.1 ns more than their earliest arrival so far. Their paths have room for the added hold delay: at the slow corner of clean_11's tile, ``lane_config_index`` had 0.486 ns of setup slack or more at 3.0 ns, and no path from ``mem_read_data`` had less than 1 ns. ``lane_advance``, the tile's worst setup input (+0.110 ns in clean_11), keeps -0.25 ns: it arrived no earlier than -0.031 ns.

Release 3.0 clocks the mask front end behind a second gate, which moved the mean clock arrival of the tile's registers later (tile 0: 1.118 ns at the fast corner in release run clean_17). Flat timing of clean_17 then found 10 ``lane_data`` pins of tile 0 arriving up to 0.305 ns before it, beyond the -0.25 ns budget, with flat hold met at +0.060 ns. The lane data get 0.1 ns more than that arrival, as the configuration inputs and the read data did: **-0.40 ns** on ``lane_data``. They feed only the line buffer and the configuration registers, whose setup budget is 4.0 ns at sign-off.

In shift mode the budgets are 20 ns in and out, with the same minimums, and 24 ns on ``rst_n``. In shift the top's ``rst_n`` port reaches the tiles through the top's test mode bypass alone, after the 20 ns that the top gives the port and about 2.6 ns of the top's own path: flat timing of grade_01 measured 22.6 ns from the mean of the tile's registers. The budgets also stand in ``signoff/sss_tile.toml`` as the tile's ``[[timing.port]]`` entries. Flat timing of both levels (``make flat-timing``) holds every tile input to them at both corners: the latest arrival within the maximum input delay at the slow corner, and the earliest no earlier than the minimum at the fast corner.

Tile floorplan
--------------

Outline
~~~~~~~

The outline is frozen at 720.00 x 1,144.08 um (core 710.40 x 1,134.00 um), and ``flow/sss_tile/floorplan.tcl`` sets ``DIE_AREA`` and ``CORE_AREA`` to it before ORFS makes the rows. The script derives the outline again and stores the derived die area in the database, where the floorplan check compares it with the frozen one. It adds up the area of the cells that stay after the floorplan step, which leaves out the ABC buffers and counts one tie cell for every tie load (each flop without a reset ties its reset pin high). The core is that area over 52%, 1.6 times as tall as wide, rounded up to 10 sites across and two rows up. Two rows keep the row count even, so a mirrored tile keeps the rail order of its neighbours. The die adds 4.8 um at each side and 5.04 um at the top and bottom for the pins.

Pins
~~~~

``flow/sss_tile/pins.tcl`` finds the ports by name pattern, sorts them by bit and places each with ``place_pin``. A pattern that matches nothing stops the flow, and so does a port left without a place.

=====  ======  ==========================================================================
Edge   Layer   Ports
=====  ======  ==========================================================================
north  Metal4  ``clk`` at the middle; ``lane_*`` in the west half; ``rst_n``, ``test_mode``, ``scan_en``, ``scan_*``, ``tile_index`` and ``score_*`` in the east half
south  Metal4  ``mem_*``: data bits 0 to 31 west, ``mem_enable``, ``mem_write`` and ``mem_address`` in the middle, bits 32 to 63 east
west   Metal3  ``west_out`` above mid-height, ``west_in`` below
east   Metal3  ``east_out`` above mid-height, ``east_in`` below
=====  ======  ==========================================================================

The south edge follows the SRAM's pin order (bit 0 at its west end, data in and out side by side, address in the middle), so the wires between a tile and its SRAM run straight. Tiles 1 and 3 are mirrored about the x axis, which moves a pin at height y to the die height less y. Each ``east_out`` bit therefore sits at the mirror height of the same ``west_in`` bit, and each ``west_out`` bit at that of the same ``east_in`` bit. A halo bit then meets its neighbour's pin at the same height across every channel, whichever tile is mirrored. No pin lies within 9.6 um of a corner.

Power grid
~~~~~~~~~~

``flow/sss_tile/pdn.tcl`` builds the grid on ``VDD`` and ``VSS``:

- Metal1 rails, 0.44 um, on every row;
- Metal4 stripes, 0.84 um, a pair every 48 um, which join the rails to the straps;
- Metal5 straps, 2.4 um, a pair every 30.24 um (8 rows), which are the tile's supply pins.

The Metal5 straps run level like the rails, so they cannot be joined to them directly without a via stack along a whole rail, which would close Metal2 to Metal4 under every strap. The Metal4 stripes take about 4% of that layer's tracks. The top crosses the straps with its TopMetal1 grid.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.tcl`` holds a placed database and the level's ``config.mk`` to these targets, and exits non-zero on any miss:

- core aspect 1.55 to 1.65 in the tile and die aspect 1.9 to 2.1 at the top, the frozen outline and its derivation within 5%, utilization setting 52% and placed utilization 52 to 70% of the tile's core;
- every port on its planned edge, no port without one, no pin near a corner, and the tile's halo pins at their mirror heights;
- no macro in the tile, and at the top the tiles and SRAMs in R0 or MX only;
- ``MAX_ROUTING_LAYER`` at the level's top layer, no signal pin or wire above it, supply pins only on the level's supply layer;
- every register a scan flop, on one of the level's chains (2 in the tile, 8 at the top), traced from ``scan_in`` to ``scan_out``;
- the spare groups of the specification's section "Spare cells (release 2.1)": the count in each region, all 16 cells of every group within 20 um of its centre, the spare gates' inputs on their group's tie-low net, their outputs open and dont_touch on the gates, ties and tie nets, the flop and its clock gate on their own rule, every standard cell within 150 um of a complete group's centre, and no group in a channel or within a macro's halo.

CI runs it on the tile's global placement and on the top's detailed placement, since the top's global placement leaves some cells over the tiles and SRAMs (run spare_01). ``tests/cases/floorplan_bad_pins.tcl`` moves ``mem_enable`` to the north edge, and ``tests/cases/floorplan_no_spare_group.tcl`` removes the group nearest the core's centre from either level and closes the scan chain around its flop. ``make check-floorplan-fails`` requires the check to reject the first with ``pin_side`` and the second with ``spare_groups`` and ``spare_distance`` alone.

The check also runs whole on a routed database, and with an ECO's mapping table it holds the used spare cells to the table (chapter CSARDAS-SSS project checks, section "Routed databases and ECO tables").

Results
-------

Runs on the RTL as of this note, placement parasitics and ideal clocks.

Cells at synthesis (``cell_count.txt``):

=====================  =======
Figure                 Value
=====================  =======
all cells              22,523
logic cells            21,176
ABC buffers            1,333
flip-flops             3,677
clock gates            43
logic area             338,188 um2
window file share      29.6% of the logic area
=====================  =======

The floorplan step adds 3,618 tie cells (one for each flop without a reset) and removes 174 unused cells. All of them are read-mux gates of ``u_mask/u_window_file`` whose outputs nothing reads, which hierarchical synthesis cannot see across the module boundary.

=====================================  ===========================
Figure                                 Value
=====================================  ===========================
die                                    672.00 x 1076.04 um
core                                   662.40 x 1065.96 um
utilization at the floorplan           51.6%
cells after placement and repair       26,964
setup WNS / TNS, slow                  -0.053 ns / -0.103 ns
hold WNS, fast (before the tree)       -0.611 ns, 43 endpoints
=====================================  ===========================

The worst setup paths all start at ``lane_first`` (13 to 16 cell levels into ``u_control`` step count and ``u_dilation`` row flags) after the 3.5 ns input budget. The worst internal path runs from ``u_mask/u_window_file`` pair select to ``u_mask/u_dilation`` (20 levels, 0.72 ns of slack at global placement). The remaining hold misses are on ``mem_read_data`` into ``u_backward`` and are left to repair after the clock tree. The tile has since marked its first step from configuration word 0, so that port is gone.

These figures are from the first placement, before scan, at 8.695 ns with the budgets of that time. The tile has since been taken through scan, the clock tree, routing and its views; the runs and their figures are in the table of runs (``runs/runs.rst``), records tile_01 to tile_03.

Metal-only ECO 3 (release 2.2)
------------------------------

Release 2.2 was built by a scripted stage on release 2.1's final top database, flow variant ``eco3``. It mapped the change by hand onto named spare cells, held the wiring of every other net, and routed the touched nets again on Metal2 and Metal3 alone. Release 3.0 carries the change in the RTL, so the stage, its make targets, scripts and mapping table have left this line. They stay at release 2.2's commit, c8f57ab, and the records of runs eco3_01 and eco3_02 give what each step ran into.
