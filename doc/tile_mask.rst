Tile mask front end
===================

The mask front end (``sss_tile_mask``) turns the strip's elevation lanes into the hazard flags ``H`` and the dilated mask ``M`` of the specification (section "Function"). It handles two cells a step in five units: line buffer, hazard, row assembly, window file and dilation. Every register changes only at the end of a step (``lane_advance`` high) through ``sss_clock_gate``, and only in steps 0 to ``SSS_DILATE_STEP + SSS_MAP_BEATS - 1`` (2,202) of a map, the step in which ``dilated_mask`` holds pair 15 of row 127. The step limit is a gate of its own, ``u_front_gate``, whose enable is ``step_index <= 2,202`` from the step counter's registers alone and whose clock feeds every unit gate of the front end; the unit gates keep ``lane_advance`` with their own decodes, one AND each (design review row 30). Over the drain and the backward pass the front end keeps its values, and nothing reads them. No register has a reset, because every value that reaches a kept output is written earlier in the same map.

All steps below count from step 0 of the map and are those of ``step_index``. Row ``r`` pair ``k`` means columns ``32t+2k`` and ``32t+2k+1`` of strip ``t``.

Ports
-----

===================  ===  ====  =====================================================
Port                 Dir  Bits  Use
===================  ===  ====  =====================================================
clk                  in   1     clock
scan_en              in   1     test enable of the clock gates
lane_advance         in   1     step strobe
step_index           in   13    index of the current step
lane_data            in   64    map beat of the strip, halo columns in [15:0] and [63:48]
west_in_mask         in   2     west neighbour's hazard pair from the feeder
east_in_mask         in   2     east neighbour's hazard pair from the feeder
slope_threshold      in   16    configuration, stable during a map
roughness_threshold  in   16    configuration, stable during a map
hazard_pair          out  2     register, ``H`` of the current hazard pair (bit 0 even column)
dilated_mask         out  2     register, ``M`` of the current output pair (bit 0 even column)
===================  ===  ====  =====================================================

Hazard
------

The line buffer keeps rows ``R`` and ``R-1`` in a shift line of 17 column pairs, so positions 0 and 16 hold the same pair of both rows. Row ``R-2`` stands in 16 slots of one pair, one for each pair position of a row, each with a clock gate of its own. In step ``n+1`` the slot of position ``n mod 16`` is read, and at the end of that step it is written with line position 16, the pair of step ``n-16``, so each slot is clocked once a row. The one-hot register ``last_slot`` (the position of the last step) selects the slot to read and to write, and the read is a 32-bit AND-OR of the slots. Up to release 2.2 the line buffer was a shift line of 33 pairs whose 1,056 flops were all clocked at every step (section "Power recovery (release 3.0)" of the specification). The line buffer now has 1,168 flops: 544 in the line, 512 in the slots, 16 in ``last_slot`` and 96 in the halo registers. Three 16-bit registers a side keep the halo columns ``32t-1`` and ``32t+32`` of the last three rows. They load in the steps where ``lane_data`` carries them (pair 15 and pair 0).

The column stage forms, for each column, the Sobel column sum and difference, the maximum and minimum and the no-data flag. Two cells share these terms, so a cell stage needs only the terms of four columns. The threshold stage compares ``|Gx| + |Gy|`` and ``max - min`` with the thresholds as the carry out of one three-operand sum each.

A row's west elevation halo arrives with its last beat, so pairs 15 and 0 of row ``R-1`` can only finish at the start of the slot of row ``R+1``. Their terms come from a separate halo column stage. Pair 0 is split. Its odd cell is computed at its normal time and held a slot, and the terms of columns 0 and 1 are held until the west halo terms are ready. The hazard order in a row is therefore pairs 1 to 15, then 0.

==========  ===========================================  ===================
Step        Work for beat ``u = 16 R + k``               Register loaded
==========  ===========================================  ===================
u           beat on ``lane_data``                        newest pair        
u + 1       column terms of pair ``k``                   ``terms_new``
u + 2       cell terms of row ``R-1`` pair ``k-1``       ``cell_terms``
u + 3       thresholds, rows 0 and 127 forced to 1       ``hazard_pair``
==========  ===========================================  ===================

In the cell stage, phase ``k = 0`` finishes pair 15 and phase ``k = 1`` finishes pair 0 of row ``R-2`` with the halo terms. The result is the hazard schedule below.

=====================  ======================================
Pair of row ``r``      Step in which ``hazard_pair`` holds it
=====================  ======================================
j = 1 to 15            16 r + 21 + j
j = 0                  16 r + 37
=====================  ======================================

Columns 0 and 127 need no forcing, because the edge elevation 0xFFFF on ``lane_data`` makes them no-data cells.

Halo mask exchange
------------------

The tile's out register and the top's feeder register add two steps (L = 2), so with every tile on the same schedule a neighbour's hazard pair is on ``west_in_mask`` or ``east_in_mask`` two steps after it was in its ``hazard_pair``. The row assembly registers both inputs at the end of every step and keeps the bits below.

==============  ===============================  ======================  ===========================
Input           Neighbour pairs (columns)        On the input in step    Kept as
==============  ===============================  ======================  ===========================
west_in_mask    12 odd, 13, 14, 15 (32t-7..-1)   16 r + 35 to 16 r + 38  shift chain, 7 bits
east_in_mask    1, 2, 3 even (32t+34..38)        16 r + 24 to 16 r + 26  ``east_chain``, loaded in 16 r + 25 to 16 r + 27
east_in_mask    0 (32t+32, 32t+33)               16 r + 39               ``east_sample`` in 16 r + 40
==============  ===============================  ======================  ===========================

At the map edge the feeder drives the mask bits of ``SSS_HALO_EDGE`` (11), so the columns outside the map enter every row as hazards. They are written fresh for each row and never come from an earlier map.

Row assembly and window file
----------------------------

Rows are 46 bits: 7 west halo columns, the 32 own columns and 7 east halo columns (bit 0 is column ``32t-7``). The disk reaches 7 columns, so the eighth halo column on each side would never be read. Leaving it out saves 32 flops and their read mux inputs in the window file.

The own hazard pairs pass through an 18-stage shift chain. When the east neighbour's pair 0 arrives, the row sits in stages 3 to 18 while stages 1 and 2 already hold pairs 1 and 2 of the next row, so the finished row is held apart from the row being filled without a separate row register.

The window file holds 16 rows. Row ``r`` is written to slot ``r mod 16`` at the end of step ``16 r + 40`` through one clock gate for each slot. The read side has a 16-to-1 column mux for each slot, selecting columns ``2k-7`` to ``2k+8``, and a 16-to-1 row mux for each of the 15 ports, port ``i`` reading row ``r+i-7``. The column select changes every step and the slot select once a slot. Both are registered a step ahead because they fan out to every mux. The slot to be written is registered a step ahead too, so that the row gate's enable is ``lane_advance`` ANDed with register outputs, with room for the hold delay that the tile's early input timing asks for. The front end's step limit is not a term of that AND, but the enable of the front end's own gate ahead of the row gates. A written row is readable on every port in the next step.

=========================  ==================  =====================================
Event                      Step                Note
=========================  ==================  =====================================
own bits of row r          16 r + 22 to + 37   from ``hazard_pair``
row r written              16 r + 40           readable from 16 r + 41
row r overwritten          16 r + 296          by row r + 16
output row r, pair k read  16 r + 153 + k      row r + 7 written in 16 r + 152
=========================  ==================  =====================================

Dilation
--------

For each port the dilation ORs the window bits inside the disk for the even and odd output cell (half-widths 7, 7, 7, 6, 6, 5, 4, 2 for ``|dy|`` = 0 to 7) and registers the 15 pairs of partial results. The next stage ORs the partials with the ports whose row lies outside the map, so those rows count as hazards and stored bits are never used for them.

``dilated_mask`` holds row ``r`` pair ``k`` in step ``SSS_DILATE_STEP + 16 r + k`` with ``SSS_DILATE_STEP`` = 155 (read in step ``16 r + 153 + k``, partials in ``+154``, output in ``+155``). This is the earliest step that the hazard lag, the halo return of the edge pairs and the seven rows below the output row allow. Values outside this schedule are free.

A map that was abandoned leaves any content in every register. Every row that a kept output reads is written again in the current map (row 0 in step 40) before it is read, and rows ``-1`` and ``-2`` reach only the forced row 0. The phase flags of the hazard stage and the write slot of the window file are decoded a step ahead and can be wrong in step 0 only. A wrong phase feeds no kept output, and a slot written in step 0 is written again before it is read or holds a row outside the map, which the dilation never uses. The line buffer's ``last_slot`` is wrong in step 0 after every map, since the front end stops at step 2,202 (position 10 after a whole map). The slot that it reads then feeds only row ``-1``, and the slot that it writes is written again in steps 11 and 27 before row 0 is read from it in step 43.

Verification and size
---------------------

The unit testbench in ``tests/unit/mask`` runs four front ends with a model of the out and feeder registers (L = 2, edge value 11). It drives random maps through the schedule with random ``lane_advance`` gaps, and compares every ``hazard_pair`` and ``dilated_mask`` in its step with a Python model of the specification. Each run has six maps: two smooth terrains with rocks and no-data cells, a map with no thresholds, two maps with sparse hazards within 9 columns of the strip boundaries, and a map of blocks at both ends of the elevation range for the gradient limits. The second map is abandoned at a random step. The outputs cannot show where the front end stops, since rows 120 to 127 are masked whatever their values, so the bench also counts the rising edges of each front end's gated clock (``front_clk``): none may come with ``step_index`` above 2,202, and at least one with ``lane_advance`` in step 2,202. With ``LAST_STEP`` one higher the run failed (20 late edges), and two lower as well (no edge in step 2,202); ``tests/unit/mask/run.sh 1 4`` passes on the RTL. Sign-off's mutant draw runs the locked bench, not this one.

===================  =====================================================
Run                  Result
===================  =====================================================
seeds 11 to 14, 22   PASS, 42,000 to 49,000 hazard pairs and as many
(six maps each)      mask pairs checked per seed, no error
===================  =====================================================

Yosys synthesis of ``sss_tile_mask`` alone against the slow corner Liberty (``abc -D 8695``, hierarchy kept):

=====================  =======  ==============  =====
Unit                   Cells    Area (um^2)     Flops
=====================  =======  ==============  =====
line buffer            1,160    56,600          1,152
hazard                 4,268    71,800          674
row assembly           58       2,680           53
window file            2,220    90,650          744
dilation               225      4,080           47
total                  7,931    225,790         2,670
=====================  =======  ==============  =====

The window file is 40% of the front end's cell area. Against a tile of about 17,000 cells it is expected well inside the 45% limit, which the sign-off report of the whole tile decides. A rough placement of the front end alone with ``repair_design`` met 8.695 ns with 0.13 ns of slack before timing repair. The worst path runs from the phase flag through the halo column mux and comparator of the hazard stage.
