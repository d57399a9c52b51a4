Tile distance passes and scoring
================================

The back end of a tile takes the dilated mask of its strip, runs the forward and backward 3-4 chamfer passes of section "Function" and sends two scores a step to the selector. Everything in it counts in steps (cycles with ``lane_advance`` high) and is clocked through ``sss_clock_gate`` with ``lane_advance`` in its enable, so a gap in the stream never shifts the wavefront. The only exceptions are the configuration registers, which load on ``lane_config_valid``, and ``score_valid``, which is loaded every cycle.

We run both passes on one set of previous-row flops, the row store (16 pairs of 8-bit distances). The forward pass shifts it towards position 0 and pushes at position 15, the backward pass shifts the other way and pushes at position 0. With this arrangement the three previous-row pairs that a precompute needs always sit at fixed positions (0 to 2 forward, 13 to 15 backward), so no read multiplexers are needed. Two cells are computed per step, and the two depend on each other inside the step.

Schedule
--------

The step of every operation follows from three constants in the shared include file. We write D for ``SSS_DILATE_STEP``, F0 for ``SSS_FORWARD_STEP`` and B0 for ``SSS_BACKWARD_STEP``. The wavefront offset between neighbours is one slot plus the halo latency, 16 + 2 = 18 steps (``SSS_WAVEFRONT_STEPS``).

========================  =======================================  ===================
Constant                  Definition                               Value at D = 155
========================  =======================================  ===================
``SSS_FORWARD_STEP``      D + 1                                    156
``SSS_BACKWARD_STEP``     F0 + 2048 + 3 x 18 + 1                   2,259
``SSS_MAP_STEPS``         B0 + 2048 + 3 x 18 + 1                   4,362
========================  =======================================  ===================

Tile t computes pair k of row r (columns 32t + 2k and 32t + 2k + 1) in these steps:

- forward, ``sF(r,k) = F0 + 16 r + k + 18 t``, rows 0 to 127 and pairs 0 to 15 in order;
- backward, ``sB(r,k) = B0 + 16 (127 - r) + (15 - k) + 18 (3 - t)``, rows 127 down to 0 and pairs 15 down to 0.

============================================  ==========  ==========
Operation for pair (r, k)                     Forward     Backward
============================================  ==========  ==========
Fuel cost pipeline starts                                 sB - 4
Forward distance selected from SRAM                       sB - 2
Mask tap and previous-row precompute          sF - 1      sB - 1
Row loop (two cells)                          sF          sB
Distances in ``west_out`` and ``east_out``    sF + 1      sB + 1
Distances in the neighbour's feeder           sF + 2      sB + 2
Score registers loaded                                    sB + 1
============================================  ==========  ==========

The skew buffer delays the dilated mask by 18 t steps (54 stages of 2 bits, tapped by ``tile_index``), so that the mask of pair (r, k), which the front end holds in step D + 16 r + k, meets its precompute in step sF - 1. Tile 0 takes the mask straight from the front end.

Tile 3 computes its last forward pair in step F0 + 2101 and its first backward pair in B0 = F0 + 2103. The turn costs two steps because row 127 needs no SRAM read. Its f values are still in the row store, at position 15 for pair 15 and at position 14 for the other pairs, while the row below it is outside the map and reads as 0. The other tiles start later and find the same row store contents, because nothing shifts it between their passes.

The last score of tile 0 is loaded at the end of step B0 + 2102, so the last ``score_valid`` of a map is high in the cycle after step ``SSS_MAP_STEPS - 1``. At D = 155 this is 2,314 steps after the map's last beat (step 2,047), which leaves about 286 cycles of the 2,600-cycle site bound for the selector when there are no gaps.

Row loop
--------

The loop holds only the two in-row terms. In the step before, the precompute adds and compares the previous-row terms of both cells, saturates the result at 255 and stores it as a bound. A masked cell gets bound 0. The loop then computes

::

    first  = min(carry + 3, first_bound)
    second = min(first + 3, second_bound)

with the even column first in the forward pass and the odd column first in the backward pass. Because a bound never exceeds 255, the minimum saturates without further logic. In the backward pass the bound also includes the cell's own f, so d never exceeds f. The register ``carry`` takes ``second`` at the end of each step, except at a row start, where it takes the neighbour's boundary distance from ``west_in[9:2]`` (forward) or ``east_in[9:2]`` (backward). The neighbour's value is registered there and never enters the loop straight from a port.

The backward pass reads its own previous row d(r+1, .) from the row store and never f(r+1, .), as section "Function" requires.

Halo distance exchange
----------------------

Each tile drives the even-column distance of its current pair on ``west_out[9:2]`` and the odd-column distance on ``east_out[9:2]``. Bits 1:0 of both carry the front end's hazard pair. A receiving tile uses four values a row, each in a fixed step of its own schedule.

====================  ====================  ============================  ==========================================
Pass                  Port                  Value on the port             Step at the receiving tile t
====================  ====================  ============================  ==========================================
forward               ``west_in[9:2]``      f(r, 32t - 1)                 sF(r,0) - 1, loaded into ``carry``
forward               ``east_in[9:2]``      f(r - 1, 32t + 32)            sF(r,4), captured for the precompute of pair 15
backward              ``east_in[9:2]``      d(r, 32t + 32)                sB(r,15) - 1, loaded into ``carry``
backward              ``west_in[9:2]``      d(r + 1, 32t - 1)             sB(r,11), captured for the precompute of pair 0
====================  ====================  ============================  ==========================================

The previous-row value beyond the strip's own edge column, f(r - 1, 32t - 1) forward and d(r + 1, 32t + 32) backward, is kept from the ``carry`` of the row before. At the map edge the feeder supplies distance 0, and in forward row 0 and backward row 127 the previous-row terms are forced to 0, which matches the rule that values outside the map are 0.

SRAM access
-----------

The forward pass collects four pairs in ``mem_write_data`` and writes word 4r + k/4 after each pair with k mod 4 = 3. The request is loaded at the end of step sF and the word is written at the end of step sF + 1. Column 8w + j of the row is in bits 8j+7:8j of word 4r + w.

The backward pass reads word 4r + w of rows 126 down to 0. The request is loaded at the end of step sB(r, 4w+3) - 5, so the data is on ``mem_read_data`` from step sB(r, 4w+3) - 2. The wrapper's read register is only certain until the step after the next request is performed, which covers three of the word's four pairs. The lowest pair is therefore copied into a 16-bit hold register while the data is still valid. A tile never reads and writes in the same pass, and the passes of one tile never overlap, so a request always has the ``mem_`` registers to itself.

Scoring
-------

The fuel cost runs in a pipeline of five steps from the lead position at sB - 4, so that it is ready for the score stage at sB + 1.

=====  ===========================================================
Step   Work
=====  ===========================================================
sB-4   row and column offsets from the aim point, as absolute values
sB-3   the three squares (7 by 7 bits)
sB-2   q of both cells (15 bits)
sB-1   fuel_coef times q[7:0] and times q[14:8]
sB     fuel = high product + (low product >> 8)
sB+1   safety[d >> 4] less fuel, floored at 0, and 0 where d = 0
=====  ===========================================================

The split at bit 8 of q gives exactly (fuel_coef x q) >> 8, because the high product has no bits below bit 8. The score stage reads d from row store position 0, where the backward pass pushed it at the end of sB.

``score_row`` and ``score_pair`` form an 11-bit counter that is cleared in step 0 and decremented with every score, so the first score of a map carries row 127 and pair 15. ``score_valid`` is loaded every cycle with ``lane_advance`` and the score stage's flag, and it is therefore high for exactly one cycle per pair.

Abandoned maps and reset
------------------------

The tile marks step 0 itself. Configuration word 0 comes ahead of every map that reaches the tiles, so its arrival sets a first-step register, which the next step clears. Every pipeline flag is cleared at the end of step 0. In step 0 itself a stale flag of an abandoned map can still be high, so ``mem_enable`` and ``score_valid`` are masked with the first-step register in that step. The flag comes from a register inside the tile rather than from a port, which keeps it off the input budget. Distances never depend on stale storage. Forward row 0 and backward row 127 force their previous rows, the row store is filled before it is read, and every SRAM word that the backward pass reads was written by the same map's forward pass.

The tile registers ``rst_n`` once and drives the asynchronous resets of its control flops (step counter, pass flags and counters, ``mem_enable``, ``mem_write``, the score index and ``score_valid``) from that register. With ``test_mode`` high the register is bypassed, so that a shifted 0 never resets the tile. Data registers have no reset.

Registers
---------

==========================  =======  ==============================================
Group                       Flops    Contents
==========================  =======  ==============================================
Configuration               182      thresholds, aim point, fuel_coef, safety table
Skew buffer                 108      54 steps of the dilated pair
Row store                   256      16 pairs of previous-row distances
Forward pass                117      sequence, bounds, carry, halo captures, write data
Backward pass               105      sequence, forward distance and hold, bounds, carry, halo captures
Fuel cost and scores        194      five pipeline stages, score outputs and index
Control and ports           45       step counter, start decodes, halo and SRAM port registers
==========================  =======  ==============================================

The counts are from a trial synthesis of the back end alone (Yosys, slow corner library), in which the back end has about 4,900 cells and 16 clock gates.

Verification
------------

The unit testbench (``tests/unit/tile``) runs four tiles with the halo feeder and a model of the SRAM wrapper. A stand-in for the mask front end plays random dilated masks on the schedule of D. The step pattern has random gaps in ingest and afterwards, every third map is abandoned at a random step, and a Python model of section "Function" checks every score, its row and pair and the order of the stream. The maps include the turning-path case (a disk hazard around (40, 80) with the masked border, where d(50, 60) = 47), single hazards that drive the distance to saturation, empty and full masks and random noise.
