CSARDAS-SSS specification
=========================

CSARDAS-SSS is the safe-site selector of the lander hazard detection processor. It turns a gridded lidar elevation map of 128 x 128 cells into a ranked list of up to eight landing sites for the guidance processor. It is one hard macro on IHP SG13G2 with one clock, ``clk``, at 115 MHz (8.695 ns). The ports, packet formats, record layout, status, errors and reset are given in the CSARDAS-SSS interface description. This document gives the function, the microarchitecture, the floorplan and the clocking.

Function
--------

Rows ``r`` and columns ``c`` run from 0 to 127. ``E(r,c)`` is the elevation of a cell. All arithmetic is on unsigned integers unless a sign is written.

Hazard
~~~~~~

With ``E`` taken over the 3 x 3 neighbourhood of ``(r,c)``:

::

    Gx = (E(r-1,c+1) + 2 E(r,c+1) + E(r+1,c+1)) - (E(r-1,c-1) + 2 E(r,c-1) + E(r+1,c-1))
    Gy = (E(r+1,c-1) + 2 E(r+1,c) + E(r+1,c+1)) - (E(r-1,c-1) + 2 E(r-1,c) + E(r-1,c+1))
    slope = |Gx| + |Gy|                              (19 bits)
    rough = max - min of the nine elevations         (16 bits)

``H(r,c)`` is 1 when any of these holds:

- the cell lies in row 0, row 127, column 0 or column 127 (its neighbourhood reaches outside the map);
- any of the nine elevations is 0xFFFF;
- ``slope > slope_threshold``;
- ``rough > roughness_threshold``.

Slope and roughness of a cell whose neighbourhood holds no-data or lies partly outside the map are not used.

Dilation
~~~~~~~~

``M(r,c)`` is the OR of ``H(r+dy, c+dx)`` over the 177 offsets with ``dx*dx + dy*dy <= 56``, where a cell outside the map counts as 1. The disk reaches 7 cells in each axis. The half-widths by row offset are:

========  ===  ===  ===  ===  ===  ===  ===  ===
``|dy|``  0    1    2    3    4    5    6    7
========  ===  ===  ===  ===  ===  ===  ===  ===
``|dx|``  7    7    7    6    6    5    4    2
========  ===  ===  ===  ===  ===  ===  ===  ===

Every cell within 7 cells of the map edge is therefore masked.

Distance
~~~~~~~~

A 3-4 chamfer distance to the nearest masked cell, saturated at 255. ``sat(x) = min(x, 255)``. Values outside the map are 0.

::

    f(r,c) = 0                                                  if M(r,c)
           = sat(min(f(r,c-1)+3, f(r-1,c-1)+4, f(r-1,c)+3, f(r-1,c+1)+4))   otherwise

    d(r,c) = min(f(r,c), sat(d(r,c+1)+3), sat(d(r+1,c+1)+4), sat(d(r+1,c)+3), sat(d(r+1,c-1)+4))

The forward pass ``f`` runs from the top left, the backward pass ``d`` from the bottom right. The backward pass reads its own previous row ``d(r+1,.)``, never ``f(r+1,.)``.

Score
~~~~~

::

    q(r,c)    = (r - aim_row)^2 + (c - aim_col)^2            (15 bits)
    fuel(r,c) = (fuel_coef * q(r,c)) >> 8                    (15 bits)
    s(r,c)    = 0                                     if d(r,c) = 0
              = max(safety[d(r,c) >> 4] - fuel(r,c), 0)     otherwise  (8 bits)

Candidates
~~~~~~~~~~

Cells are ordered by score (higher first), then row (lower first), then column (lower first). This is a strict order, since no two cells share a place. The map is split into 64 blocks of 16 x 16 cells, and the candidate of a block is its first cell in this order, whatever its score. The list holds the first 16 of the 64 candidates in the same order.

Picks
~~~~~

The selector takes ``n = min(site_count, 8)`` and the map's ``divert_coef`` and ``exclusion_radius`` (``R``). Each candidate carries a working score, at first its cell's score. For pick ``k = 0, 1, ... n-1``:

1. The pick is the first remaining candidate in the order above, by working score, that has a working score above 0. If there is none, picking stops.
2. A record is sent with the pick's row, column, working score and ``k``.
3. Every remaining candidate with ``q = dr*dr + dc*dc <= R*R`` from the pick is dropped, the pick itself included. Every other one has its working score reduced by ``(divert_coef * q) >> 8``, floored at 0.

The last record of the map has ``last`` set. A map with no pick (``n = 0``, or no candidate above 0) gives one record with ``no_site`` and ``last`` set.

Microarchitecture
-----------------

Every map-pipeline register of a tile, and every register of the top's halo feeder, advances only in a *step*: a cycle in which the top's registered strobe ``lane_advance`` is high. During ingest there is one step for each accepted map beat, so beat ``b`` of a map is step ``b``. After the last beat the top keeps stepping, through the drain and the backward pass, up to step ``SSS_MAP_STEPS - 1`` (4,361). Slot, halo and skew delays all count steps, so a TVALID gap or a stall before the backward pass stops every tile and the feeder together and changes no result.

The units and their schedules are described in three further chapters of this specification: "Tile mask front end" (line buffer, hazard, row assembly, window file and dilation), "Tile distance passes and scoring" (configuration, control, skew buffer, both passes and scoring) and "Top microarchitecture" (stream ports, parser, phase control, lanes, halo feeder, SRAM wrappers, selector, record output, status and reset).

Size
----

We count cells at synthesis, with the hierarchy kept, against the slow corner library. Logic cells leave out the ABC buffers, which the floorplan step removes, and the tie cells. The tile's counts are those of ``make tile-synth`` (report ``cell_count.txt``). The top's are those of ``flow/common/cell_count.tcl`` run in OpenROAD on the top's ``1_synth.odb``, less the four tiles and four SRAMs that the script counts as cells. Both totals equal the sign-off figure ``synth_cells`` of tile_06 run 3 (22,513) and top_04 (17,898).

Tile
~~~~

==============================  ============================  ===========  =====  ===========================
Unit                            Instance                      Logic cells  Flops  Scales with CELLS_PER_CYCLE
==============================  ============================  ===========  =====  ===========================
line buffer                     ``u_mask/u_line_buffer``      1,163        1,152  no
hazard                          ``u_mask/u_hazard``           5,445        674    yes
row assembly                    ``u_mask/u_row_assembly``     59           53     no
window file                     ``u_mask/u_window_file``      7,833        760    no
dilation                        ``u_mask/u_dilation``         252          47     yes
skew buffer                     ``u_skew_buffer``             132          108    no
forward pass                    ``u_forward``                 807          117    yes
backward pass                   ``u_backward``                956          105    yes
row store                       ``u_row_store``               1,028        256    no
fuel cost and scores            ``u_score``                   3,072        194    yes
configuration                   ``u_config``                  192          182    no
control                         ``u_control``                 106          15     no
reset register                  ``u_reset``                   5            1      no
ports and step gate             (tile level)                  112          30     no
total                                                         21,162       3,694
==============================  ============================  ===========  =====  ===========================

With 1,337 ABC buffers and 14 tie cells the tile has 22,513 cells at synthesis.

Top
~~~

==============================  ============================  ===========  =====  ===========================
Unit                            Instance                      Logic cells  Flops  Scales with CELLS_PER_CYCLE
==============================  ============================  ===========  =====  ===========================
ingest and parser               ``u_ingest``                  582          235    no
phase control                   ``u_phase``                   87           15     no
reset registers                 ``u_reset``                   6            2      no
lanes, four                     ``g_strip[*].u_lane``         1,052        272    no
SRAM wrappers, four             ``g_strip[*].u_memory``       292          260    no
halo feeder                     ``u_halo``                    64           60     no
block units, four               ``u_selector/g_block[*]``     980          396    slightly
candidate list                  ``u_selector/u_list``         3,591        368    no
search tree                     ``u_selector/u_tree``         3,057        345    no
charge lanes, four              ``u_selector/g_lane[*]``      6,004        484    no
pick control                    ``u_selector`` (own)          1,152        124    no
record output                   ``u_output``                  112          45     no
status                          ``u_status``                  6            2      no
top level                                                     1            0      no
total                                                         16,986       2,608
==============================  ============================  ===========  =====  ===========================

With 880 ABC buffers and 32 tie cells the top's own logic has 17,898 cells at synthesis. The selector holds 14,784 of its 16,986 logic cells, and its size is set by the 16 candidates, the 4 charge lanes and the picks, whatever the rate.

Against the plan
~~~~~~~~~~~~~~~~

The plan was about 17,000 cells a tile and 14,000 in the top's own logic, which the requirements put at about 82,000 placed cells in all. The measured counts replace it:

=====================  ========  ===============  ===========  ========  ======================================
Level                  Planned   Synthesis, all   Logic cells  Placed    Runs
=====================  ========  ===============  ===========  ========  ======================================
sss_tile               17,000    22,513           21,162       29,800    ``make tile-synth``; tile_06 run 3
sss_top, own logic     14,000    17,898           16,986       26,273    top synthesis; top_04
block, 4 tiles + top   82,000    107,950          101,634      145,473   the two rows above
=====================  ========  ===============  ===========  ========  ======================================

The placed count is the sign-off figure ``placed_cells``: every standard cell with a signal pin in a row, without fill and decap cells. Placement adds a tie cell for each flop without a reset, clock gate clones (in the tile 43 gates become 1,132), the clock tree, antenna diodes, and hold and repair buffers, and it removes the ABC buffers. Both levels pass the size check of sign-off against the cells figures of their limits (34,000 and 28,000, twice the plan as a ceiling).

One cell a cycle
~~~~~~~~~~~~~~~~

``CELLS_PER_CYCLE`` sets how many cells a tile takes in each step. Only the units that compute per cell scale with it: hazard, dilation, both passes and the scores, 10,532 of the tile's 21,162 logic cells. The units that store rows or configuration hold the same bits at either rate, and so do the lanes and SRAM wrappers of the top, which carry a whole beat.

The window file does not shrink either. Its 736 row bits are set by the disk, and its read side picks a 16-bit window from 16 positions at two cells a cycle, where one cell a cycle would need a 15-bit window from 32 positions.

At one cell a cycle the scaling units would keep their counters, the 64-bit SRAM write word and the edge-pair handling of the hazard stage, so we estimate that they keep about 55% of their cells. That saves about 4,700 logic cells a tile, for about 16,400 logic cells and 17,500 cells at synthesis. The top would lose only the pair comparison of its block units. The block would then have about 88,000 cells at synthesis against 107,950, a fifth fewer. This estimate rests on the counts above and on no synthesis at one cell a cycle, because the RTL is written for two only.

By size alone, one cell a cycle would come nearer the plan of the tile. The parameter stays at 2 because the requirements fix the ingest of a map at 2,048 cycles and the last record at 2,600 cycles after the map's last beat, and both hold only at two cells a cycle. At one, ingest and the backward pass take 4,096 cycles each and the record bound becomes 4,900. Both bounds stand as sign-off goals of the top (``bench_ingest_cycles`` and ``bench_site_latency_cycles``), and the workload run meets them at 2,048 and 2,436 cycles. The top's own logic, which is mostly the selector, would not shrink, and the measured counts at two lie within the ceilings.

Changes to the plan
-------------------

=====  ========================================================================  ======================================================================
#      Change                                                                     Reason
=====  ========================================================================  ======================================================================
1      CELLS_PER_CYCLE is fixed at 2 and the RTL is written for 2 only.           The 2,048-cycle ingest bound holds only at 2, and the trial synthesis
                                                                                  already gives more than the planned cells at 2.
2      One registered step strobe (``lane_advance``) steps every tile stage and  A TVALID gap inside a row must not move one tile's wavefront against
       every halo feeder register.                                                its neighbour's (second review, case R1).
3      Window file rows are 46 bits (7 + 32 + 7), not 48.                        The outermost halo column on each side is never read by the disk.
4      ``s_axis_tready`` is cleared through its D input from the first reset     The reset-to-output arc of a far reset tree is not timed (second
       register, and the top's logic is reset from a second register one cycle   review, case R2).
       later; each tile adds its own register.
5      ``s_axis_tready`` may fall one cycle late, and the beat accepted then     Only the handshake gate may stand between a pin and its flop, so the
       waits in the input register.                                               register's D input cannot depend on ``s_axis_tvalid``.
6      The configuration reaches the tiles as three 64-bit words on the lane     It reuses the lane port and needs no wide configuration bus into each
       port after the packet, with the stream held for two cycles.                tile.
7      Previous-row distances of both passes are kept in one 32 x 8 register     The passes of one tile never overlap, and row 127 needs no SRAM read
       file in each tile, and the SRAM holds only the forward result.             at the turn in tile 3.
8      The selector registers the arbiter's winner beside the candidate list     After freeze, from the top's sign-off (run top_05b): setup -0.498 ns
       (``insert_valid``, ``insert_entry``) and inserts it a cycle later. The    at 375 of 6,779 endpoints, ``u_selector/g_block[0].u_block/g_block[1].
       collect phase ends once that register is empty, and the last record       block_pending`` to ``u_selector/u_list/g_entry[10].held_valid``. The
       comes one cycle later (2,437 cycles after the last beat, against 2,600).  path ran from the block units in the bays across the die into the
                                                                                 list's compares in one cycle.
ECO 1  Release 1.2, an ECO on the routed top of release 1.1, applied as a        The guidance processor needs to know which rule a packet broke, to
       patch. An error record carries the code of the rule broken in             tell a gridder fault from a link fault. The parser already decides the
       ``site_data`` bits 50:48. The parser registers the code                   rule.
       (``error_cause``) when it takes the faulty beat, and the record register
       copies it (``cause``).
=====  ========================================================================  ======================================================================

RTL freeze
----------

The RTL is frozen at the commit that last changed ``rtl/``, the window file's write decode a step ahead (``Window file: row slot decoded one step ahead``), which the tile's sign-off hold report asked for. From here on an RTL change needs a reason from a report, a review or a failing test. During closure it goes straight into ``rtl/``, is listed in the table of changes above with the report line that asked for it, and is followed by new runs of the testbench, mutants, equivalence and the four-state check. The ECO patch route, with its own sign-off configuration, is kept for a change asked for as an ECO after release.

The outlines are fixed in the flow (``SSS_DIE_AREA`` and ``SSS_CORE_AREA`` of each level's configuration), so that no closure change moves them. The flow still derives each outline from the synthesized area, the tile's at 52% utilization (Tile flow and constraints, section Outline), and the floorplan check fails when the derived die area is more than 5% from the frozen one.

The outlines at freeze:

========  =======================  =======================
Level     Die (um)                 Core (um)
========  =======================  =======================
sss_tile  720.00 x 1,144.08        710.40 x 1,134.00
sss_top   3,553.92 x 1,776.60      3,538.56 x 1,761.48
========  =======================  =======================

ECO 1
-----

ECO 1 makes release 1.2. It is the first change to take the ECO patch route. The frozen RTL of release 1.1 stays in the checkout, so ``make`` still rebuilds release 1.1 and its routed database. The change to the top's RTL, the model, the testbench and the cases is the patch ``eco/eco1_error_cause.patch``, which ``make eco1-source`` applies to a copy of the sources in ``build/eco1/source``. The routed top of release 1.1 is the starting database of the ECO, and the tile is not touched.

Release 1.1 sends 0 in ``site_data`` bits 50:48. In release 1.2 an error record carries there, in ``cause``, the code of the rule that its packet broke, as given in the interface description (sections "Malformed packets" and "Site records"). Site and no-site records keep 0. Nothing else changes at the ports: no port is added, and the TREADY edges, ``status_busy``, ``status_error`` and the sequence number behave as before.

Every existing register keeps its name and function. The patch adds six flip-flops and no clock gate:

=================  ============  =====  ===========  ==============================================
Register           Instance      Flops  Logic cells  Clock and reset
=================  ============  =====  ===========  ==============================================
``error_cause``    ``u_ingest``  3      10           ``clk``, asynchronous reset, enable in logic
``cause``          ``u_output``  3      3            ``u_gate_record``, no reset, like the record
=================  ============  =====  ===========  ==============================================

The logic cells are the difference between Yosys syntheses of each module alone before and after the patch (``synth -flatten``, then ``dfflibmap`` and ``abc`` with the slow corner library, counted by ``stat``). The ingest grows from 497 to 510 cells and the record output from 98 to 104. The ECO stage synthesizes the patched RTL with the top's own flow settings and copies 58 logic cells of the new registers' cones into the routed top (run clean_05). We keep ``error_cause`` beside ``error_pending`` with an enable in logic, as ``config_valid`` is kept, so the ECO needs no new clock gate in the routed database.

The code is decoded from the registers that the fault flag already reads (parser state, TUSER, TLAST, ``config_valid`` and the last-beat decode of the step count). ``error_cause`` loads when the parser takes the faulty beat, which is the same condition that starts a drop or ends the packet. No later packet is taken while the error record is pending, so the code cannot change before the record register copies it.

The ECO has its own sign-off configuration (``signoff/sss_top_eco1.toml``), with the top's locked limits. It reads the RTL, the testbench and the design description from the patched copy, and the netlist of the patched RTL's synthesis as ``files.synth``. Its frozen comparison starts from the routed top of release 1.1 and keeps the ports, pin shapes, outline, placement and clock tree, except for the six new registers, which join the clock tree, the three tie cells that the new record bits replace, and the one release register that the repair moved.

The physical stage is ``eco/eco1_physical.tcl``, run by ``make eco1`` on release 1.1's routed top in a flow folder of its own (``build/eco1/flow``), so the release's database is never written. It:

- reads the patched RTL's synthesis beside the routed top and copies each new register with its fan-in cone, back to the registers, macros and ports of the release, which it finds by name (gate and net names of the two syntheses differ, register names do not);
- joins each new register to the clock net of a release register on its own clock branch, one new register a clock net and only below the kit's fanout of 8, with that register's scan enable and reset;
- replaces the tie cell of each record bit that the new logic drives with an output buffer beside its pin;
- stitches each new scan flop into a chain of the top just ahead of a release register on its own clock net, keeping every chain within two flops of the shortest, and writes the chain file again;
- holds every release cell LOCKED while the detailed placer legalizes the new cells beside their loads, takes the wires off every release net that gained or lost a pin, and routes them again with antenna repair;
- repairs on the flow's extraction in up to three rounds with the margins of the top's own ECO (slew, capacitance and fanout, hold in shift and then func mode to 0.15 ns, setup to 0.1 ns, the clock gate enables, the extracted electrical list), each round routed and extracted again; a release cell that a repair resizes stays locked where it still fits;
- puts the fill back, connects the supplies, and lists every cell added, removed, resized and moved.

``make signoff`` runs the stage after the top's sign-off, then ``make signoff-eco1`` and the ECO's own checks (``make eco1-checks``: the four-state check on the patched RTL, scan shift through every chain, both clock reports and flat timing), and ``make handoff`` writes the views of release 1.2. The results of run clean_05 are in the integration notes (section "ECO 1") and in its run record.

ECO 2
-----

ECO 2 makes release 1.3. Releases 1.1 and 1.2 are built and signed off with the flow platform's standard-cell Liberty, revision 0.1.3. The IHP SG13G2 kit ships revision 0.1.4 beside it, with the same cells and layouts and other delay tables and pin capacitances, and a chip team times the block with the kit's library. ECO 2 signs both levels off against 0.1.4. The RTL and the function do not change, so release 1.3 has the RTL, the testbench and the design description of release 1.2.

Timed with 0.1.4 before any repair (run eco2_01), release 1.1's tile misses setup by 0.024 ns at eight clock gate enables behind the input ``lane_config_index[0]``, and one gate clone drives its six registers with a 152 ps edge at the typical corner, over the 150 ps that sign-off allows. Release 1.2's top misses setup by 0.099 ns at ten gate enables of the candidate list. Hold and the electrical limits are met at both levels. Both levels are therefore repaired on their routed databases, the tile first, since the top's ECO reads the tile's new views.

The stage is ``eco/eco2_repair.tcl``, run by ``make eco2-tile`` on release 1.1's routed tile and by ``make eco2-top`` on release 1.2's routed top, each in a flow folder of its own under ``build/eco2``. The flow settings are the level's own with the Liberty swapped (``eco/eco2_tile.mk``, ``eco/eco2_top.mk``). The stage:

- times the database on the flow's extraction, with the SDC read again after the parasitics so that the port budgets count from the same register as in sign-off (``eco/eco2_extract.tcl``, run eco2_00);
- gives each clock driver whose edge is over 0.228 ns at the slow corner (145 ps at the typical one) a twin that takes half its registers, and then splits any clock buffer left with more than eight loads;
- repairs slew, capacitance and fanout, then setup by sizing in place, with buffering only for what sizing leaves, then hold in shift and func mode, the clock gate enables and the extracted electrical list;
- holds every release cell LOCKED while the detailed placer legalizes new and resized cells, routes the changed nets again with antenna repair, and repeats the round while anything is left, at most three times;
- at the top, first takes the tile pins' antenna areas from ECO 2's tile abstract, so that the repair judges the nets into the tiles as sign-off does;
- lists every cell added, removed, resized and moved (``eco2_cells.txt``).

The tile's views are written again from ECO 2's tile with 0.1.4 (``make eco2-tile-abstract``) before the top's stage. Each level has its own sign-off configuration with its locked limits, the kit's Liberty at the three corners and a ``[frozen]`` table whose start is the release database (``signoff/sss_tile_eco2.toml``, ``signoff/sss_top_eco2.toml``). The top's configuration also reads the kit's SRAM Liberty, which differs from the platform's copy only in how one ``max_capacitance`` is written. ``make eco2-checks`` runs the project's own checks on both levels with 0.1.4, and ``make handoff-1.3`` writes and judges release 1.3's views. The results are in the integration notes (section "ECO 2") and in the run records.
