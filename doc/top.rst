Top microarchitecture
=====================

The top holds everything around the four tiles: the reset registers, the stream ingest and packet parser, the phase control that issues steps, one lane, one SRAM wrapper and one block-winner unit for each tile, the halo feeder, the candidate list and picks, the record output and the status registers. Its cells and flops by unit are counted in the specification, section Size.

Every register group with an enable is clocked through ``sss_clock_gate`` with ``scan_en`` on its test enable. Control registers have an asynchronous reset from the logic reset, and wide data registers have none. In the layout each gate is cloned for every 8 of its registers that lie together, so the 58 gates become about 500 leaves of the clock tree (Top floorplan and power grid, section "Clock tree").

Units
-----

======================  ==============================================  ==========================
Module                  Contents                                        Placed
======================  ==============================================  ==========================
sss_top_reset           two reset registers and the test mode bypass    south, beside rst_n
sss_ingest              input register, TREADY, parser, staging         west edge
sss_phase_control       phase, step counter, selector take              left to the placer
sss_lane (4)            lane data, strobes and configuration index      bay of its tile
sss_sram_wrapper (4)    macro, read tracking, read data register        beside its SRAM
sss_halo_feeder         six 10-bit halo registers                       bands at the channel ends
sss_selector_block (4)  score input registers, two running bests        bay of its tile
sss_selector            list, search tree, charge lanes, pick control   east region
sss_record_output       site record register and sequence number        east edge
sss_status              status_busy and status_error                    east edge
======================  ==============================================  ==========================

Reset
-----

``rst_n`` is registered once (the ready reset) and once more (the logic reset). The ready reset feeds only the D input of ``s_axis_tready``, which has no reset pin, so TREADY falls one cycle after ``rst_n`` is sampled low through a timed path. The logic reset drives the asynchronous resets of the top and goes to every tile, which registers it again. In test mode the logic reset is ``rst_n`` itself. After the logic reset is released, two wake registers hold TREADY low for two more cycles, so a tile is out of reset before its first step arrives. The exact edges are given in the interface description (section "Reset").

Ingest
------

Each stream pin goes straight to a flop. The data, TUSER and TLAST registers are clocked through a gate enabled by ``s_axis_tvalid`` AND the internal copy of TREADY, and the beat valid flag takes the same term. The TREADY register drives only its pin. A second register with the same D input and a reset feeds the handshake gate and the parser.

The parser takes a beat from the input register in any cycle without a hold, and TREADY for the next cycle is computed from the parser state alone. A beat that ends a map or a malformed packet starts a hold. TREADY falls one cycle later and the beat accepted meanwhile waits in the input register. The rules as seen at the port are in the interface description (section "Stream transfers").

=============  ==============================================================
State          Beat in the input register
=============  ==============================================================
idle           first beat of a packet
config second  second beat of a configuration packet, TREADY high every other cycle
config word 1  well-formed second beat held while word 1 goes to the tiles
config word 2  same beat, taken while word 2 goes to the tiles
map            beats 1 to 2,047 of a map
drop           rest of a malformed packet, up to its TLAST
=============  ==============================================================

The first configuration beat is staged (54 tile bits and 20 selector bits). Nothing goes to the tiles until the second beat is known to be well formed. Word 0 then comes from the staging register and words 1 and 2 from the held beat, in three consecutive cycles. The selector fields are committed with word 2, so a malformed configuration packet never replaces a valid one.

A fault is found from the parser state and the beat in the input register, also while the beat waits, so ``status_error`` rises at the edge after the one that accepts the beat. An error record becomes pending when the packet ends. While it is pending the parser holds, and it is loaded into the record register only once the selector has handed over every record of the map before it.

The parser also decodes which rule the beat breaks, with the lowest code where it breaks more than one, and loads the code into ``error_cause`` when it takes that beat. The code is decoded from the registers that the fault flag reads (parser state, TUSER, TLAST, ``config_valid`` and the last-beat decode of the step count). ``error_cause`` is clocked by ``clk`` with an enable in logic and an asynchronous reset, beside ``error_pending``. The beats dropped after the faulty one do not load it, and it holds its value while the record is pending because the parser takes no beat then. The codes are listed in the interface description (section "Malformed packets").

Phase control and lanes
-----------------------

A good map beat that is taken is also a step: the lanes register the beat slices with ``lane_advance``. The tiles count step 0 from the configuration words that precede every map. After beat 2,047 the phase control waits until the selector is idle and the record register is empty, pulses ``selector_take`` and then issues a step every cycle up to and including step ``SSS_MAP_STEPS - 1``. The parser releases its map hold on that last step. A malformed map stops getting steps at the beat that shows the fault.

=========  ============================================
lane_data  Contents for tile t
=========  ============================================
63:48      column 2k of strip t+1, 0xFFFF for t = 3
47:32      column 2k+1 of strip t
31:16      column 2k of strip t
15:0       column 2k+1 of strip t-1, 0xFFFF for t = 0
=========  ============================================

The lane data register loads on a map beat or a configuration word. ``lane_advance``, ``lane_config_valid`` and ``lane_config_index`` are loaded every cycle. Each tile has its own lane so that the registers can be placed in its bay.

Halo feeder
-----------

Tile t receives ``west_in`` from the east output of tile t-1 and ``east_in`` from the west output of tile t+1, each through one register clocked on the steps of the receiving tile. The map edges get ``SSS_HALO_EDGE`` as a constant.

SRAM wrapper
------------

The macro is enabled in a cycle with ``lane_advance`` and ``mem_enable`` high and ``scan_en`` low, so the request that the tile loads at the end of step s is performed in step s+1. ``A_REN`` is the inverse of ``mem_write``, ``A_DLY`` is tied high, the bit mask is all ones and the BIST port is tied off.

We load the read data register on the first step after the read, not in the first cycle after it. The macro holds its output until the next access, so the data of a request loaded at step s is on ``mem_read_data`` throughout step s+3 even when the steps have gaps. With a cycle-based load, a read performed after a gap would replace the data before step s+3.

Selector
--------

Each tile's score outputs are registered in its block unit. A second stage picks the better cell of the pair (the even column on a tie) and flags the first and last cell of a 16-row band for each block column. The running best of a block column loads the first cell of a band unconditionally and later cells on a score greater than or equal to its own. Cells arrive in falling row and column order, so this keeps the first cell in the candidate order. The last cell of the band marks the winner pending.

Band ends of different block columns are at least two steps apart, so a fixed-priority arbiter inserts one pending winner a cycle into the list of 16 candidates. Every entry compares the new key (score, inverted row, inverted column) with its own in parallel and either keeps its entry, takes the new candidate or takes the entry above.

Once all 64 winners are in, the picks run as a loop:

=========  ======  =====================================================================
Phase      Cycles  Work
=========  ======  =====================================================================
search     4       four-level tree of 23-bit keys (eligible, working score, row, column)
decide     1       hold the pick, release the previous record with its last flag
charge     10      4 lanes of 4 candidates, 6-stage pipeline, write-back of the scores
=========  ======  =====================================================================

A charge lane registers the row and column distances, their squares, the sum ``q``, then ``q <= R*R`` with the two 4-bit halves of the product ``divert_coef * q``, then the charge ``(divert_coef * q) >> 8``, and writes back the floored working score and the drop flag. The pick itself has ``q = 0`` and is always dropped. ``R*R`` is computed by shift and add in the eight cycles after the take.

A pick is held until the next search shows whether another pick exists, so the last record of a map is known to be last when it is released. The selector copies ``divert_coef``, ``site_count`` (limited to 8) and the exclusion radius at the take, because the next configuration packet can arrive while it picks.

With ``site_ready`` high, the last record of a map with eight picks enters the record register 118 cycles after the last score leaves a tile, and a map with one pick takes 12 cycles with a ``site_count`` of 1 and 26 otherwise. With the stand-in tiles of the unit testbench (``SSS_MAP_STEPS`` = 4,362) that is 2,435 cycles after the last beat is taken, against the 2,600 of the interface.

Record output
-------------

The record register is loaded only when it is empty, so ``site_ready`` reaches nothing but the ``site_valid`` register and a record can leave every second cycle. The selector has priority, and an error record is loaded only while the selector is idle. An error record copies ``error_cause`` into its ``cause`` field (bits 50:48), and a site or no-site record loads 0 there. The ``cause`` register is clocked through the record register's gate and has no reset, like the rest of the record. The sequence number counts outcomes and is copied into each record as it is loaded. Bits that the record layout does not use are tied low.

Status and scan
---------------

``status_busy`` is registered from the OR of the input register, a parser state other than idle, a committed configuration, a map in the tiles, a busy selector, a pending error record and ``site_valid``. It therefore rises at the edge after the one that accepts the first beat of a packet. ``status_error`` is a sticky register set by a fault. ``scan_in`` is not used and ``scan_out`` is tied low in RTL, because the flow inserts and stitches the chains.

Unit testbench
--------------

``tests/unit/top/run.sh`` generates a stream and the expected results with ``make_vectors.py`` and runs ``sss_top_tb`` under Verilator. The tiles are replaced by a stand-in that logs its lanes and configuration words, checks the halo feeder and an SRAM write and read-back, and replays the low byte of each elevation as its score in the contract's backward order. The Python model gives the block winners, the list and the picks.

The run covers seven maps and five malformed packets with TVALID gaps, random ``site_ready``, and ``site_ready`` held low for 9,000 cycles so that a second map completes and waits for the first one's records. It passes with all 20 records, every lane checksum and every configuration word as expected.

Not covered by the unit testbench: reset in mid-traffic, test mode, the exact TREADY edges listed in the interface description, and timing.
