CSARDAS-SSS specification
=========================

CSARDAS-SSS is the safe-site selector of the lander hazard detection processor. It turns a gridded lidar elevation map of 128 x 128 cells into a ranked list of up to eight landing sites for the guidance processor. It is one hard macro on IHP SG13G2 with one clock, ``clk``. Releases 2.0 and later run it at 125 MHz (8.000 ns), and releases 1.0 to 1.3 ran at 115 MHz (8.695 ns). The ports, packet formats, record layout, status, errors and reset are given in the CSARDAS-SSS interface description. This document gives the function, the microarchitecture, the floorplan and the clocking.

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

The selector takes ``n = min(site_count, 8)``, or ``n = 8`` for a ``site_count`` of 0, and the map's ``divert_coef`` and ``exclusion_radius`` (``R``). Each candidate carries a working score, at first its cell's score. For pick ``k = 0, 1, ... n-1``:

1. The pick is the first remaining candidate in the order above, by working score, that has a working score above 0. If there is none, picking stops.
2. A record is sent with the pick's row, column, working score and ``k``.
3. Every remaining candidate with ``q = dr*dr + dc*dc <= R*R`` from the pick is dropped, the pick itself included. Every other one has its working score reduced by ``(divert_coef * q) >> 8``, floored at 0.

The last record of the map has ``last`` set. A map with no pick (no candidate above 0) gives one record with ``no_site`` and ``last`` set. When ``n`` differs from ``site_count`` (a ``site_count`` of 0 or above 8), every site and no-site record of the map has ``adjusted`` set (interface description, section "Site records").

Microarchitecture
-----------------

Every map-pipeline register of a tile, and every register of the top's halo feeder, advances only in a *step*: a cycle in which the top's registered strobe ``lane_advance`` is high. During ingest there is one step for each accepted map beat, so beat ``b`` of a map is step ``b``. After the last beat the top keeps stepping, through the drain and the backward pass, up to step ``SSS_MAP_STEPS - 1`` (4,361). Slot, halo and skew delays all count steps, so a TVALID gap or a stall before the backward pass stops every tile and the feeder together and changes no result.

The units and their schedules are described in three further chapters of this specification: "Tile mask front end" (line buffer, hazard, row assembly, window file and dilation), "Tile distance passes and scoring" (configuration, control, skew buffer, both passes and scoring) and "Top microarchitecture" (stream ports, parser, phase control, lanes, halo feeder, SRAM wrappers, selector, record output, status and reset).

The selector copies the site count from the ingest's committed configuration register at the take, through its fields clock gate. ``pick_limit`` gets ``site_count`` when it is 1 to 8 and 8 otherwise, and the new register ``pick_adjusted`` gets 1 when the count is out of that range. The record register copies ``pick_adjusted`` into ``adjusted`` for a selector record and loads 0 for an error record, and ``adjusted`` drives ``site_data[35]``. Unlike the other record fields, both registers take the top's logic reset (``logic_reset_n``), as the spare flops that carried them in release 2.2 did. The limit is never 0 after a take, so the pick control has no no-pick-by-limit branch. A map always goes from collect to select, and its no-site record comes only from a search that finds no candidate above 0.

Size
----

We count cells at synthesis, with the hierarchy kept, against the slow corner library. Logic cells leave out the ABC buffers, which the floorplan step removes, and the tie cells. The tile's counts are those of ``make tile-synth`` (report ``cell_count.txt``). The top's are those of ``flow/common/cell_count.tcl`` run in OpenROAD on the top's ``1_synth.odb``, less the four tiles and four SRAMs that the script counts as cells. Both totals equal the sign-off figure ``synth_cells`` of tile_06 run 3 (22,513) and top_04 (17,898). These are counts of the RTL at freeze, mapped at 8.695 ns against the platform's Liberty 0.1.3. The error record's cause code (change 9) adds six flops to the top. In a synthesis of each module alone it grows the ingest from 497 to 510 cells and the record output from 98 to 104.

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

The placed count is the sign-off figure ``placed_cells``: every standard cell with a signal pin in a row, without fill and decap cells. Placement adds a tie cell for each flop without a reset, clock gate clones (in the tile 43 gates become 1,132), the clock tree, antenna diodes, and hold and repair buffers, and it removes the ABC buffers. Both levels pass the size check of sign-off against the cells figures of their limits (34,000 and 28,000, twice the plan as a ceiling). From release 2.1 the placed cells include the spare cells, 384 in a tile and 1,056 at the top (section "Spare cells (release 2.1)"), which the counts at synthesis leave out: 29,671 placed cells in the tile and 28,099 at the top in run clean_15, of which 29,287 and 27,043 serve the function. Release 2.2 kept every placed cell of release 2.1's top: 17 spare cells took up the function and the limit-zero decode lost it, so 27,059 of the 28,099 served it (run clean_16). Its patched RTL, which release 3.0 carries, synthesized to 17,840 cells against 17,887 of release 2.1's top (the selector's unchanged tree came out 50 cells smaller, a difference of synthesis alone). Release 3.0 is built from that RTL, so every placed cell but the spares serves the function.

One cell a cycle
~~~~~~~~~~~~~~~~

``CELLS_PER_CYCLE`` sets how many cells a tile takes in each step. Only the units that compute per cell scale with it: hazard, dilation, both passes and the scores, 10,532 of the tile's 21,162 logic cells. The units that store rows or configuration hold the same bits at either rate, and so do the lanes and SRAM wrappers of the top, which carry a whole beat.

The window file does not shrink either. Its 736 row bits are set by the disk, and its read side picks a 16-bit window from 16 positions at two cells a cycle, where one cell a cycle would need a 15-bit window from 32 positions.

At one cell a cycle the scaling units would keep their counters, the 64-bit SRAM write word and the edge-pair handling of the hazard stage, so we estimate that they keep about 55% of their cells. That saves about 4,700 logic cells a tile, for about 16,400 logic cells and 17,500 cells at synthesis. The top would lose only the pair comparison of its block units. The block would then have about 88,000 cells at synthesis against 107,950, a fifth fewer. This estimate rests on the counts above and on no synthesis at one cell a cycle, because the RTL is written for two only.

By size alone, one cell a cycle would come nearer the plan of the tile. The parameter stays at 2 because the requirements fix the ingest of a map at 2,048 cycles and the last record at 2,600 cycles after the map's last beat, and both hold only at two cells a cycle. At one, ingest and the backward pass take 4,096 cycles each and the record bound becomes 4,900. Both bounds stand as sign-off goals of the top (``bench_ingest_cycles`` and ``bench_site_latency_cycles``), and the workload run meets them at 2,048 and 2,437 cycles. The top's own logic, which is mostly the selector, would not shrink, and the measured counts at two lie within the ceilings.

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
9      An error record carries the code of the rule that its packet broke in     After freeze, for release 1.2. The guidance processor needs to know
       ``site_data`` bits 50:48. The parser registers the code                   which rule a packet broke, to tell a gridder fault from a link fault,
       (``error_cause``, 3 flops, enable in logic) when it takes the faulty      and the parser already decides the rule.
       beat, and the record register copies it (``cause``, 3 flops, on the
       record's clock gate).
10     A ``site_count`` of 0 gives eight picks, as 8 and above do, and           After freeze, for release 2.2. A reader that asks for 0 sites got no
       ``site_data`` bit 35 (``adjusted``) is set in every site and no-site      pick at all, and the guidance processor cannot tell from a record that
       record of a map whose ``site_count`` was 0 or above 8. The selector       its site count was clamped. Release 2.2 made the fix in metal on
       registers ``pick_adjusted`` at the take and the record register copies    release 2.1's top (section "Metal-only ECO 3 (release 2.2)"), and
       it into ``adjusted``, both with the logic reset. The no-pick-by-limit     release 3.0 carries it in the RTL.
       branch (``pick_limit == 0``) is removed.
=====  ========================================================================  ======================================================================

RTL freeze
----------

The RTL was frozen at the commit that then last changed ``rtl/``, the window file's write decode a step ahead (``Window file: row slot decoded one step ahead``), which the tile's sign-off hold report asked for. From there on an RTL change needs a reason from a report, a review or a failing test. It goes into ``rtl/``, is listed in the table above with the report or request behind it, and is followed by new runs of the testbench, mutants, equivalence and the four-state check.

The outlines are fixed in the flow (``SSS_DIE_AREA`` and ``SSS_CORE_AREA`` of each level's configuration), so that no closure change moves them. The flow still derives each outline from the synthesized area, the tile's at 52% utilization (Tile flow and constraints, section Outline), and the floorplan check fails when the derived die area is more than 5% from the frozen one.

The outlines at freeze, which every release keeps:

========  =======================  =======================
Level     Die (um)                 Core (um)
========  =======================  =======================
sss_tile  720.00 x 1,144.08        710.40 x 1,134.00
sss_top   3,553.92 x 1,776.60      3,538.56 x 1,761.48
========  =======================  =======================

Releases
--------

Releases 1.2 and 1.3 were made as ECOs, scripted edits of the routed databases of release 1.1 (release 1.3's top of release 1.2's), so that the frozen RTL and the flow still rebuilt release 1.1 unchanged. Release 2.0 folds both into the RTL, the model, the testbench, the cases and the flow, and builds both levels from synthesis. Releases 1.1 to 1.3 are rebuilt from their release commit, e7cb853. Release 2.2 was again an ECO, on release 2.1's routed top. Release 3.0 folds it into the RTL, the model, the testbench and the cases and builds both levels again, and releases 2.1 and 2.2 are rebuilt from their release commit, c8f57ab.

.. list-table::
   :header-rows: 1
   :widths: 7 9 16 36 32

   * - Release
     - Clock
     - Run
     - Change
     - Reason
   * - 1.0
     - 8.695 ns
     - clean_01
     - first build of both levels to sign-off
     - The top was not signed off, because its electrical check failed.
   * - 1.1
     - 8.695 ns
     - clean_04 (commit 7c39858)
     - change 8, both levels signed off with the platform's Liberty 0.1.3
     - The top's sign-off asked for change 8 (run top_05b).
   * - 1.2
     - 8.695 ns
     - clean_05 (commit 959d19a)
     - change 9, the cause code, on release 1.1's routed top. The tile is release 1.1's.
     - See change 9.
   * - 1.3
     - 8.695 ns
     - clean_06 (commit 528756e), first made in eco2_02
     - Both levels signed off with the kit's standard-cell Liberty, revision 0.1.4, which has the cells and layouts of 0.1.3 with other delay tables and pin capacitances. The routed tile and top were repaired against it: clock drivers with a slow edge got a twin, cells were sized for setup, and hold was repaired.
     - A chip team times the block with the kit's library. Timed with 0.1.4, release 1.1's tile missed setup by 0.024 ns and release 1.2's top by 0.099 ns (run eco2_01).
   * - 2.0
     - 8.000 ns
     - clean_13 (commit a6c0cbf), both levels signed off, ``--release`` passed on both; first made in clean_11 (commit 40e1d00), whose top was not signed off
     - The 125 MHz grade of release 1.3 (section below), built from synthesis on with 0.1.4. The tile's input budgets are derived again, the top's stream clock and ``s_axis_tready`` register are reworked, and the top's ECO balances the port registers' clocks on its extraction.
     - A drop-in replacement for release 1.3 at 125 MHz.
   * - 2.1
     - 8.000 ns
     - clean_15 (commit f1e8187), both levels signed off, ``--release`` passed on both; first made in clean_14 (commit b464278), which signed both levels off and failed the flat timing check
     - Release 2.0 with 24 spare groups in each tile and 66 at the top (section "Spare cells (release 2.1)"), and the ``s_axis_tready`` register's clock padded in the top's ECO for the port's hold.
     - A later fix of a few gates and flops can then be made in metal and via layers alone.
   * - 2.2
     - 8.000 ns
     - clean_16 (commit c8f57ab), ``sss_tile``, ``sss_top`` and ``sss_top_eco3`` signed off, ``--release`` passed on all three; the mapping made in runs eco3_01 to eco3_03
     - ECO 3 on release 2.1's routed top: a ``site_count`` of 0 gives eight picks, and ``site_data`` bit 35 (``adjusted``) marks a map whose site count was clamped (change 10, section "Metal-only ECO 3 (release 2.2)"). The tile is release 2.1's.
     - See change 10.
   * - 3.0
     - 8.000 ns
     - clean_19 (commit 4f8851f), both levels signed off, ``--release`` passed on both; first made in clean_17 (commit 5836767), whose top was not signed off, and again in clean_18 (commit 7adf6db), which signed both levels off and missed the stream registers' insertion
     - ECO 3 in the RTL (change 10), and power recovery, section "Power recovery (release 3.0)"
     - A full build carries change 10 without the metal ECO, and the chip can take a block of lower power in place of release 2.2.

125 MHz grade (release 2.0)
---------------------------

Release 2.0 is release 1.3 at 8.000 ns. The function (with the cause code), the ports, the packet and record formats, the ingest and record bounds in cycles, the outline, the pins, the SRAMs, the layers, the power grid and scan are those of release 1.3. Three things change: the period, the stream budget, which the requirements give as a share of the cycle, and the standard-cell Liberty, which is the kit's revision 0.1.4 from synthesis on. The platform's LEF and the SRAM views are used as before.

Budgets
~~~~~~~

=====================================  ==============  ============  ======================================
Item                                   Releases 1.x    Release 2.0   Rule
=====================================  ==============  ============  ======================================
``clk`` period, func                   8.695 ns        8.000 ns
``clk`` period, shift                  40 ns           40 ns         25 MHz tester clock
uncertainty, setup / hold              0.26 / 0.05 ns  the same      absolute
OCV, early and late                    5%              5%
``s_axis_*``, in and out               5.65 ns         5.20 ns       65% of the period
``site_*``, ``status_*``               3.90 ns         3.90 ns       given in ns
other ports, func                      4.35 ns         4.35 ns       given in ns
every port, shift                      20 ns           20 ns
``clk`` pin to ``s_axis_tready`` pin   2.8 ns          2.5 ns        period less 65% and setup uncertainty
stream port registers' insertion       1.5 ns          1.5 ns        absolute
any register's insertion               4.6 ns          4.6 ns        absolute
static IR drop                         1.5% a level    1.5% a level  half of 3% a rail
window file share of the tile          45%             45%
ingest, last record after last beat    2,048, 2,600    the same      cycles
=====================================  ==============  ============  ======================================

We keep every budget that is stated in nanoseconds, so no port of release 2.0 is held to less than release 1.3 was:

- The requirements give the stream budget as 65% of the cycle, which is 5.65 ns at 8.695 ns and 5.20 ns at 8.000 ns.
- The site and status budgets are given as 3.9 ns. Scaled with the period to 45% of the cycle they would be 3.60 ns, and a ``site_data`` output would then pass sign-off with 8.000 - 3.60 - 0.26 = 4.14 ns after the mean clock arrival, where the chip's 3.9 ns leaves 3.84 ns (review finding 14). The other functional ports keep the 4.35 ns of release 1.3 for the same reason, where scaling would give 4.00 ns.
- The gridder uses ``s_axis_tready`` straight from the boundary, so the bound from the ``clk`` pin is what the cycle leaves after the stream budget and the setup uncertainty: 8.000 - 5.20 - 0.26 = 2.54 ns, rounded down to 2.5 ns to cover the OCV on the path. The same rule gives 2.785 ns at 8.695 ns, the requirements' 2.8 ns.
- The SRAM's read access is 6.4 to 6.6 ns at the slow corner. The read data register beside each macro keeps 8.000 - 0.26 - 1.05 x 6.6 = 0.81 ns for its setup, the skew between the macro's clock pin and its own and the wire. The macro's clock pin and the register must therefore share one clock leaf, with no logic between the macro's outputs and the register.
- The tile's port budgets are derived from measured arrivals at the tile pins, in Tile flow and constraints, section Tile constraints: 3.0 ns in (-0.25 ns at the earliest, -0.35 ns on ``lane_config_index`` and ``lane_config_valid``, -0.45 ns on ``mem_read_data``) and 6.0 ns out (0 ns at the earliest).

Fixed latencies
~~~~~~~~~~~~~~~

The forward and backward recurrences across a tile's two cells close in one cycle, and a window file row written in one cycle is readable on every read port in the next, so no register may stand in the read muxes' data path (review finding 16). A pipeline stage added in the same place in all four tiles moves the whole schedule together, and delays by one cycle the end of the backward pass, the rise of ``s_axis_tready`` after a map and the last record, which has 163 cycles of slack (2,437 of 2,600). Such a stage would be a change of the architecture, shown in the schedules of the tile chapters and in the RTL's schedule parameters, which the testbench reads. Release 2.0 adds none, and ``SSS_MAP_STEPS`` stays 4,362.

Release 1.3 at 8.000 ns
~~~~~~~~~~~~~~~~~~~~~~~

We timed release 1.3's routed databases with the grade's constraints before changing anything (run grade_01, ``signoff run --only timing``, func mode at the slow corner):

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Class
     - Worst setup
     - Failing endpoints
     - Worst path
   * - tile inputs
     - -0.678 ns
     - 111 (TNS -27.72 ns)
     - ``lane_config_index[0]`` to ``u_config/u_word0_gate/u_gate_clone1/GATE``, through three ``sg13g2_dlygate4sd3_1`` hold cells (``hold11788``, ``hold11517``, ``u_config/hold11518``) of 2.24 ns, after an input delay of 3.5 ns
   * - tile internal
     - +0.038 ns
     - 0
     - ``u_forward/carry[0]`` to the ``east_out[6]`` register
   * - tile outputs
     - +0.451 ns
     - 0
     - ``u_score/score_valid`` to its port
   * - top internal
     - -0.646 ns
     - 117
     - ``u_selector/insert_entry`` to the clock gate enables of the candidate list's 16 entries, through a 22-bit compare and an ``sg13g2_nand3_1`` of 1.175 ns that drives 92 fF
   * - stream ports
     - -0.159 ns
     - 1
     - ``s_axis_tvalid`` to the ingest's beat gate (``u_ingest/u_gate_beat``), whose clock pin is reached 0.81 ns before the mean of the top's registers
   * - SRAM read
     - +0.495 ns
     - 0
     - ``A_DOUT[56]`` of tile 2's macro to its read data register

Hold was met at both levels (top +0.076 ns), and no path into the window file or the dilation failed.

The tile's input class is a budget fault, not a logic one. Its worst path carries the hold cells that the tile's own run put there against an input hold budget of -0.5 ns, although no tile input arrives that early (review finding 15). Release 2.0 derives the tile's budgets from the arrivals and repairs the tile's hold again against them. Any further change of the RTL joins the table of changes above with the report that asked for it, and a change of the floorplan or the clock tree is given in its chapter.

Changes for the grade
~~~~~~~~~~~~~~~~~~~~~

The RTL is release 1.3's, with ECO 1 folded in. No report called for an RTL change: once the flow repaired at 8.000 ns with 0.1.4 from synthesis on, the candidate list's compare path and the other internal classes of grade_01 closed by sizing and buffering. The changes are in the constraints, the floorplan and the clock tree:

==================================================  ==============================================================  ================================================
Change                                              Reason                                                          Run
==================================================  ==============================================================  ================================================
tile inputs 3.0 ns at most, -0.25 ns at the         the flat arrivals at the tile pins (review finding 15)          grade_01 (measured), grade_02 (the tile)
earliest, ``mem_read_data`` -0.35 ns
configuration inputs -0.35 ns and                   the earliest arrivals moved with the top's tree: 7 ps           clean_08, clean_11 (flat timing)
``mem_read_data`` -0.45 ns at the earliest          past -0.25 ns on ``lane_config_valid`` in clean_11
tile ``rst_n`` 24 ns in shift                       the top's 20 ns shift budget plus 2.6 ns of bypass path         grade_01 (flat timing)
``s_axis_tready`` register held beside its pin      the pin is 2.5 ns from ``clk``, and the register sat 600 um     grade_01, grade_03
through global placement, and timed from the        away
``clk`` pin in the flow's mode
stream regions without region buffers, balanced     the latest stream register at 1.506 ns against 1.5 ns           grade_03, grade_05
to the nearest stage, the ``s_axis_tready``
region up to their level
every stream region padded up to the stream         a stream register 0.502 ns before the top's mean against        clean_11
level, the level taken before any pad               the 0.5 ns port window, the latest 0.134 ns inside 1.5 ns
port registers balanced in the top's ECO on its     the tree stage's estimates missed the routed stream spokes      clean_12, trial 13, clean_13
extraction: pads below early drivers, tree          by 0.20 to 0.32 ns: sign-off's port window 0.502 ns and
pads taken above late ones                          ``beat_valid`` at 1.536 ns in clean_12
stream gates' enable driven by a two-level tree     a chain of eight buffers took 0.77 ns of the TVALID path        grade_02, grade_05
==================================================  ==============================================================  ================================================

The floorplan and clock changes are described in the chapter "Top floorplan and power grid", sections "Registers at the tile pins" and "Stream port clock".

In the release run clean_13 every class met setup at the slow corner (``scripts/path_classes.tcl`` on its sign-off runs, endpoints within 0.5 ns counted; clean_11 for comparison):

=============  =================  ==========================  ==========================  ========================================================
Class          grade_01 (1.3)     clean_11                    clean_13                    Worst path in clean_13
=============  =================  ==========================  ==========================  ========================================================
tile inputs    -0.678 ns, 111     +0.110 ns, 293 within 0.5   +0.055 ns, 280 within 0.5   ``lane_advance`` to a window file row gate
tile internal  +0.038 ns          over +0.5 ns                over +0.5 ns
tile outputs   +0.451 ns          over +0.5 ns                over +0.5 ns
top internal   -0.646 ns, 117     +0.040 ns, 94 within 0.5    +0.119 ns, 57 within 0.5    ``u_selector/u_list`` entry to ``g_lane[0].u_charge``
stream ports   -0.159 ns, 1       +0.453 ns, 24 within 0.5    +0.287 ns, 35 within 0.5    ``s_axis_tvalid`` to ``beat_valid``
others         over +0.5 ns       over +0.5 ns                over +0.5 ns
=============  =================  ==========================  ==========================  ========================================================

Power
~~~~~

Release 1.3 takes 141.51 mW at the typical corner with the workload's activity (run clean_06). With the same activity per cycle the dynamic power grows with the frequency, by 8.695 / 8.000, so we expect about 9% more, near 154 mW. Release 2.0's figure is given in the integration notes, section "IR drop and power".

Spare cells (release 2.1)
-------------------------

Release 2.1 is release 2.0 with groups of spare cells in both levels, so that a later fix of a few gates and flops can be made in the metal and via layers alone, with every base layer, pin and the outline unchanged. Function, ports, pins, outline, SRAMs, layers, power grid, the constraints' budgets and the cycle counts are those of release 2.0, and the RTL is unchanged. The scan chains are longer by the spare flops.

Spare group
~~~~~~~~~~~

Every group is the same cluster of 16 abutting cells in four rows, 16.80 um wide and 15.12 um tall:

=====================  =====  ==========  =====================================
Cell                   Count  Area (um²)  Instances
=====================  =====  ==========  =====================================
sg13g2_sdfrbpq_1       1      63.50       ``spare_NN_flop``
sg13g2_slgcp_1         1      30.84       ``spare_NN_gate``
sg13g2_dlygate4sd3_1   1      16.33       ``spare_NN_delay``
sg13g2_buf_4           1      14.52       ``spare_NN_buf``
sg13g2_mux2_1          1      18.14       ``spare_NN_mux2``
sg13g2_xor2_1          1      14.52       ``spare_NN_xor2``
sg13g2_a21oi_1         1      9.07        ``spare_NN_a21oi``
sg13g2_o21ai_1         1      9.07        ``spare_NN_o21ai``
sg13g2_inv_1           2      10.89       ``spare_NN_inv_a``, ``_inv_b``
sg13g2_nand2_1         2      14.52       ``spare_NN_nand2_a``, ``_nand2_b``
sg13g2_nor2_1          2      14.52       ``spare_NN_nor2_a``, ``_nor2_b``
sg13g2_tielo           1      7.26        ``spare_NN_tielo``
sg13g2_tiehi           1      7.26        ``spare_NN_tiehi``
group                  16     230.43
=====================  =====  ==========  =====================================

- Spare gates (the twelve logic cells from the delay cell down): every input is on the group's tie-low net ``spare_NN_lo`` and every output is left unconnected. The gates, both tie cells and both tie nets are dont_touch, so no repair sizes, removes or buffers them.
- Spare flop and clock gate: every functional register sits behind a clock gate clone, whose clock pin arrives about 0.3 ns ahead of its registers, since nothing balances latency below the region buffers. A spare flop on a free leaf would capture about 0.3 ns early, and a fix that used it on the tile's ``lane_advance`` logic (+0.054 ns in release 2.0) would land near -0.25 ns with no cell left to size. The flop is therefore clocked through the group's own ``sg13g2_slgcp_1``, whose clock comes from the same tree as its neighbours' gates, with GATE on the tie-high net and SCE on ``scan_en``. The flop takes the level's reset (``tile_rst_n`` in the tile, ``logic_reset_n`` at the top) and its D from the tie-low net, and scan stitching takes it by location like every other flop. A fix that needs an enabled register moves the gate's GATE from the tie to the enable.
- The flop and its gate are not dont_touch, so that the tree builder can drive the gate and the repairs can buffer the flop's scan path. The floorplan check holds them to their own rule, not to the spare gates' one.

Spare cells are the one kind of cell in the block that does not serve the current function. They are kept because a fix in metal and via layers alone costs a few masks, where a fix that needs new cells costs a full mask set. They stand outside the synthesized netlist, and the cells at synthesis, the size check of sign-off and the window file share leave them out. Placed-cell figures name the spares apart. In release 2.2 they were joined by the limit-zero decode, which ECO 3 left without a function in the metal. Release 3.0 has the change in its RTL, so the spare cells are again the only cells that do not serve the function.

Placement
~~~~~~~~~

Every standard cell of a level must lie within 150 um of the centre of a complete group, measured in a straight line from the cell's centre. Groups stand on a regular grid over every region that holds logic. Each region takes the fewest groups whose grid reaches every point of the region within 142 um of a grid point, since a group then moves by up to 8 um to the nearest legal site. No group goes in a channel or a macro halo, where there are no rows, nor beside the stream pins (their span plus 20 um, 60 um in from the west core edge), where the stream port and ``s_axis_tready`` registers sit, nor on the clock trunk's way from the ``clk`` pin to the tile row (60 um wide).

=========  ==================  =====================  ===========  ======  ===========
Level      Region              Size (um)              Grid         Groups  Area (um²)
=========  ==================  =====================  ===========  ======  ===========
sss_tile   core                710.40 x 1130.22       4 x 6        24      5,530
sss_top    west region         150.24 x 1761.48       1 x 8        8       1,843
sss_top    east region         388.80 x 1761.48       2 x 9        18      4,148
sss_top    bays 0 and 3        695 x 306 to 311       3 x 2        6 each  1,383 each
sss_top    bays 1 and 2        735.20 x 306 to 311    4 x 2        8 each  1,843 each
sss_top    bands 0 to 3        784.48 x 96 to 100     3 x 1        3 each  691 each
sss_top    all                                                     66      15,208
=========  ==================  =====================  ===========  ======  ===========

The groups are placed LOCKED by ``flow/common/spares.tcl`` after the tap cell step, once the top's rows are cut and before the power grid. OpenROAD cannot create an instance on this kit once the grid exists, and the macro placer, which runs at the top even with every macro placed, stops on a fixed standard cell (MPL-0050). ``global_connect`` skips dont_touch cells (ODB-0383), so the script joins the groups to VDD and VSS itself. The spares are placed before the fill, so a fix that uses them leaves the fill as it is. The tile keeps its 52% starting utilization of the function's cells, and the outlines are those of release 2.0.

The regions are found by query from the tiles and SRAMs, as the floorplan scripts find them. At the top these are the west and east regions beside the tile row, the band between each SRAM and its tile, and the bays that the SRAMs leave above and below the tile row, each named after the tile whose centre is nearest.

The floorplan check of CI holds both levels to this section: the group count of each region, the cells of every group, the spare gates' ties, open outputs and dont_touch, the flop's and gate's own rule, the distance rule and the keep-outs. It reads the tile's global placement and the top's detailed placement, since global placement leaves some of the top's cells over the tiles and SRAMs. It fails on either level with one group removed.

Metal-only fix
~~~~~~~~~~~~~~

A fix by metal is an ECO on a release's routed databases. The changed function is mapped by hand onto spare gates and flops near its logic, and only metal and via shapes change: ``global_route -start_incremental``, the new connections to the spares and from the logic, ``odb::dbWire_destroy`` on each touched net, ``global_route -end_incremental`` and ``detailed_route``, written as the ``6_1_fill.odb`` of a new flow variant and finished with the flow's report and GDS steps. Its sign-off configuration holds the start database with a ``[frozen]`` table that keeps ``base_layers``, ``pins`` and ``outline``. A fix that needs more gates or flops than the groups within reach of its logic is a full rebuild. Release 2.2 was such a fix on release 2.1 (section "Metal-only ECO 3 (release 2.2)").

Metal-only ECO 3 (release 2.2)
------------------------------

Release 2.2 made change 10 in the metal and via layers of release 2.1's routed top. It used 17 cells of two spare groups, changed five masks (Metal1, Via1, Metal2, Via2 and Metal3), and added, removed, moved or resized no cell. The tile was release 2.1's. The net that carried the limit-zero term was tied low, so its decode (``u_selector/_1530_``) stayed in release 2.2 without a function. Release 3.0 carries the change in the RTL (section "Microarchitecture") and synthesizes it with the rest of the top. The mapping tables, the ECO's scripts, patches and sign-off configuration (``sss_top_eco3``) belong to release 2.2 and stay in the history at its release commit, c8f57ab.

Power recovery (release 3.0)
----------------------------

Release 3.0 carries release 2.2's function and takes at least 10% less power than release 2.2 in the same workload, at 8.000 ns, with the same outline, pins, macro places, layers, grid, spare rule and chain count, so that the chip can take it in place of release 2.2 unchanged. The power figure is sign-off's ``power_mw`` of ``sss_top`` at the typical corner over the whole workload run, with the ``[power]`` table at its defaults. It must be at most 140.0 mW (the locked goal) and at most 90% of release 2.2's baseline.

Baseline
~~~~~~~~

The top counts each tile at the tile run's figure, which is the power of the strip that the tile's bench names. The strips differ in their data, so sign-off's power check of release 2.2's final tile was run once for each strip (run power_01):

=====  ============
Strip  Tile (mW)
=====  ============
0      30.809
1      30.344
2      30.499
3      30.880
=====  ============

The tile's bench names strip 3, the highest, from release 3.0 on (``dut.g_strip[3].u_tile``), so that four times its figure never understates the block. With every tile at strip 3, release 2.2's top takes 155.924 mW. This is the baseline, and 90% of it is 140.33 mW, so the locked 140.0 mW is the bound. ``make power-report`` repeats the four strip runs and the top's run at the highest strip on every release build.

Levers
~~~~~~

The levers follow from a breakdown of release 2.2's power by unit, kind of cell, clock gate and register group (``scripts/power_breakdown.py``, run power_01). Four fifths of the block is the four tiles, and 81% of a tile is its clock network and its flip-flops. The levers were judged on the tile first (run power_02):

- The elevation line buffer was a shift line of 33 pairs, whose 1,056 flops were clocked at every step. It now shifts only rows R and R-1 (17 pairs), and row R-2 stands in 16 slots that are written once a row and read through an AND-OR (chapter "Tile mask front end"). A line wholly in slots would save more flop power, but its 64-bit read adds 6.1% to the logic area, beyond the 5% by which the outline may differ from the one that the logic derives at 52%.
- The mask front end advances only in the steps up to ``SSS_DILATE_STEP + SSS_MAP_BEATS - 1`` (2,202), in which it gives its last output of a map, and keeps its registers over the drain and the backward pass (run power_04). Its clock passes one gate of its own, enabled by the step counter's compare, ahead of the unit gates. Before, it was clocked in 97.4% of the cycles, and the clocking of steps 2,203 to 4,361, about half, served nothing. This lever saves the most, 5.9 mW a tile.
- The top's clock regions are built from ``sg13g2_buf_8`` below each region's ``sg13g2_buf_16`` root (run power_05), 1.5 mW.
- The tile's tree is built from ``sg13g2_buf_8`` below a ``sg13g2_buf_16`` root, where the tree builder took ``sg13g2_buf_16`` throughout, which saves 2.06 mW a tile (runs front and fin of power_04).
- The clock gate clones stay at 6 registers within 60 um. Clones of 8 within 100 um would save about 2 mW a tile, but broke the 150 ps clock slew limit at 1,313 flops.

The SRAMs run at the least access count of the schedule (512 writes and 512 reads a strip and map), so there is nothing to remove there, and the wrapper keeps release 2.2's drive of ``A_MEN``, ``A_WEN`` and ``A_REN`` (review finding 25). Sizing down after repair was ranked last, since repair buffers and other logic take 1.7 mW a tile, and was not used, so no sizing margin is set (review finding 28). Leakage is small at the typical corner and is not a lever.
