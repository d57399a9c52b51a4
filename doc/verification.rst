CSARDAS-SSS verification
========================

We check ``sss_top`` against a reference model at its ports only. The model and the testbench were written from the CSARDAS-SSS interface description and the specification (section "Function"), without reading the RTL. The testbench sees nothing but the site records, the stream handshake and the status outputs, so every directed case is built so that the fault it targets changes a record.

Reference model
---------------

``model/sss_model.py`` (Python 3 and numpy) computes hazard, dilation, both distance passes, scores, candidates and picks, and the records of a whole packet sequence with the packet, error and sequence rules. It is bit exact at the records.

The model carries its own check, run with ``python3 model/sss_model.py --self-check``:

- The two-pass chamfer is compared with a Dijkstra search over the 8-neighbour grid (steps 3 and 4, masked cells and the ring of cells just outside the map as sources, the result limited to 255) on 400 random masks of up to 14 x 14 cells, and on two long thin maps whose distances saturate.
- The disk has 177 offsets and the half-widths of the specification.
- In the turning map (one hazard cell at (40,80), and the border) d(50,60) is 47, and every cell matches the brute-force search.
- The flat map of review finding 5 gives 8 sites.
- The record fields sit at the documented bits, ``adjusted`` included.
- The flat map gives 8, 1, 7, 8, 8 and 8 picks at site counts 0, 1, 7, 8, 9 and 15, and a short stream gives ``adjusted`` in its site and no-site records and 0 in its error records (section "Site count and the adjusted bit").
- Seventeen packets give their cause codes (0 for the two well-formed ones), among them every rule, the beats that break two rules and packets with more faults after the first. A short stream of malformed packets gives its error records.

The two-pass chamfer is exact for this metric because the 3-4 weights are those of a metric with straight steps no dearer than diagonal ones and diagonal steps no dearer than two straight ones, and every cell can be crossed (masked cells are sources, never obstacles). A shortest path then uses at most two adjacent step directions, and its steps can be reordered so that the forward steps (east, south-east, south, south-west) all come before the backward ones (west, north-west, north, north-east). The forward pass carries the first part and the backward pass the rest. Saturation commutes with these minimums and sums. The check therefore compares for equality. It would not hold for masks whose cells block paths, or for weights such as 5-7-11 on a mask larger than 3 x 3.

Broken variants
~~~~~~~~~~~~~~~

``--variant NAME`` runs the check on a deliberately broken model. The generator also uses the variants to prove that each directed case tells them apart from the reference.

.. list-table::
   :header-rows: 1

   * - Variant
     - Fault
     - Self-check result
   * - min_passes
     - two independent passes combined by a minimum (finding 3)
     - fails, d(50,60) = 56
   * - stale_boundary
     - the in-row neighbour at a strip edge taken from the previous row, in both passes (finding 1)
     - fails, d(50,60) = 48
   * - halo_zero
     - the 8-column halos never reach the neighbour strip (finding 2)
     - passes, but ``test=boundary`` tells it apart
   * - top16_cells
     - the list holds the 16 best cells instead of block winners (finding 5)
     - fails, 3 sites
   * - highest_cause
     - a beat that breaks two rules gives the higher cause code
     - fails, four packets and the stream
   * - latest_fault
     - the cause code comes from the last faulty beat of the packet
     - fails, three packets and the stream

Case files
----------

``python3 model/gen_cases.py`` writes ``tests/cases/RUN.stim`` and ``tests/cases/RUN.exp`` for every run. Maps are not stored. A map is an elevation recipe (base, gradients, hashed noise, bumps, filled or raised rectangles) that the generator and the testbench expand in the same way, and the testbench compares its expansion with a checksum from the file. A stimulus word is 128 bits with the command in bits 127:120.

======= ========== ===============================================================
Command Name       Action
======= ========== ===============================================================
01      setup      timing checks on or off, watchdog, random seed
02      gaps       chance of a TVALID gap before each beat, longest gap
03      ready      chance of site_ready high each cycle (256 means always)
04      ready_low  hold site_ready low for a number of cycles while the stream goes on
05      beats      up to 16 raw beats with their TUSER and TLAST, such as configuration packets
06      map        a map packet from a recipe: length, a beat with TUSER high, a reset after a beat
07      idle       TVALID low for a number of cycles
08      reset      now, after a number of cycles, or in mid-record after a number of records
09      segment    the records after a reset
======= ========== ===============================================================

The expected file lists the records of each segment and ends each segment with ``8000000000000000``. A reset ends a segment, and only a prefix of its records can have been taken by then. The next segment starts with sequence 0 and no configuration.

Testbench
---------

``tb/sss_tb.sv`` holds ``sss_top`` once as ``dut`` with scan_en and scan_in at 0. test_mode is 0 except in one reset, where it is raised while every stage is already held in reset. Each run is selected with ``+test=NAME`` and reads its two case files with ``$readmemh``. The program drives the stream on the falling clock edge. The monitor samples on the rising edge and drives site_ready on the falling edge.

The monitor parses the accepted beats by the packet rules of the interface description on its own, without help from the case file. From the parse it keeps a copy of the input register and predicts s_axis_tready and status_busy for every edge after power-on reset. Every run checks:

- every record against the model, in order, all 64 bits, including records beyond the expected ones;
- the cause code of every error record against the code of the packet as the monitor parsed it;
- site_valid and site_data held until the record is taken;
- s_axis_tready at every edge against the prediction below;
- status_busy at every edge against the parsed state two edges earlier, since the output registers the state of the cycle before;
- status_error set two cycles after the beat that shows a fault, never set without one, and sticky;
- no unknown output after reset (this only bites in four-state simulation);
- a run watchdog, and a stall watchdog of 40,000 cycles without a beat or a record.

Stream handshake
~~~~~~~~~~~~~~~~

A beat accepted at edge A is taken from the input register in the next cycle (edge e = A + 1), or, if it came in while a hold was in force, in the cycle after the hold ends. s_axis_tready is expected high at every edge except these:

======================================= ==============================================================================
Cause                                   Expected low at
======================================= ==============================================================================
first beat of a configuration packet    e + 1, e + 3, e + 5 and so on up to the edge after the second beat is accepted
well-formed second configuration beat   A + 1 and A + 2
last beat of a well-formed map          e + 1 to R, where R = max(e, T) + SSS_MAP_STEPS - 2047
last beat of a malformed packet         e + 1 up to, but not including, the edge at which site_valid shows its error record
rst_n sampled low at n, high again at m n + 2 to m + 4, and high at m + 5
======================================= ==============================================================================

T is the edge at which the last record of every earlier outcome has been taken (0 when none waits). ``SSS_MAP_STEPS`` comes from the shared include file, so the bench follows the tiles when it changes. The interface description gives the rise only as the start of step ``SSS_MAP_STEPS - 1``, which is not seen at the ports. We take step 2047 to start one edge after e, and a drain that waited for a record to resume one edge after the take. This reading, with steps every cycle in between, matches the RTL to the edge both with and without a waiting record. We also hold the drain for an earlier error record, a case that no run reaches yet.

Edge n + 1 is still judged by the rules before the reset, and a beat accepted there is dropped with the rest of the block's state.

The pattern of a configuration packet still sets the edge after the second beat is accepted, because the register cannot see that acceptance in time. A configuration that ends on its first beat is a malformed packet and follows the malformed-packet row instead.

The reset checks count rising edges. site_valid, status_busy and status_error must be low at edges n + 3 to m + 3, since the top's logic enters reset after edge n + 1.

The workload run prints these figures and holds them to the specification's bounds.

======================== ================================================================== =======
Figure                   Measured                                                           Bound
======================== ================================================================== =======
ingest_cycles            first to last map beat accepted, inclusive, worst map              2,048
site_latency_cycles      map's last beat to the handshake of its last record, worst map     2,600
map_period_cycles        first beat of one map to the first beat of the next, worst pair    none
======================== ================================================================== =======

Runs
----

The testbench and its case files are locked as release 2.2's patched copy ran them, and from release 3.0 they stand in the checkout as they were there. The bench's pending list, locked with them, has one row ``*``. A miss of the bench is listed under that row with its figure and cause, and the bench and the cases do not change. Releases 2.0 and 2.1 ran release 1.2's bench and cases unchanged. Each run takes under 2 s in Verilator on one thread, and the twelve runs took 5.4 s of simulation in all (``rtl_simulation_s`` of release 1.2's coverage and mutant run). ``error_cause`` came with release 1.2, the other eleven runs are those of release 1.1, and release 2.2 added maps to four of them.

==================== ====== =====================================================================================
Plusargs             Maps   Covers
==================== ====== =====================================================================================
+test=workload       4      maps back to back with TVALID and site_ready high, 8 sites each, the figures (finding 4)
+test=random_a       4      random terrains and configurations, short TVALID gaps inside rows and between the two
                            configuration beats, site_ready at 70%
+test=random_b       4      long TVALID gaps, site_ready at 40%, reserved configuration bits set, a configuration
                            replaced before its map (findings 12 and R1)
+test=boundary       8      paths that cross strip boundaries 32, 64 and 96 eastward and westward, and hazards in
                            the outer 8 columns of every strip, each configuration proven to expose
                            ``stale_boundary`` or ``halo_zero`` (findings 1 and 2)
+test=directed       10     the turning map, aimed at (50,60), in two configurations that expose ``min_passes``, the
                            flat map with site count 8 that gives 8 records (findings 3 and 5), a cliff that puts the
                            best cell one odd column east of the aim point, one raised cell on terrain below
                            1024 that is rough only through its east column, a raised cell of 700 in column 32 that
                            makes column 31 rough only through the neighbour strip's elevation, a low cell in
                            column 95 in two configurations, one hazard cell at (47,79) whose disk alone masks
                            (51,84) and (51,85), and cells of 1060 and 1100 at (36,106) and (36,107) whose
                            roughness turns on the even cell's compare of centre and east maxima
+test=extremes_a     5      aim point in each corner, site counts 0, 1, 8 and 15, radius 0 and 255, a cliff whose
                            slope exceeds a threshold of 0xFFFF
+test=extremes_b     7      thresholds 0 on noisy and flat maps (all hazard, border only), a hazard-free map with an
                            all-zero safety table, equal scores everywhere, a no-data block, a no-data cell on a
                            plateau at 0xFFFE that is a hazard through its flag alone, a raised cell whose
                            neighbours' slope equals the slope threshold, and a roughness threshold of 0x4190 that
                            only its bit 14 lifts above the same cell's roughness
+test=malformed      9      each malformed kind (configuration ending on its first beat, missing its TLAST, with
                            TUSER low on beat 1, map without configuration, map ending at beat 700, maps running to
                            beat 2,053 and 4,696, TUSER high on beat 1,000), between good maps, with TVALID gaps, and
                            a malformed configuration of either kind between a good one and its map, which must use
                            the good one
+test=error_cause    24     one malformed packet for each cause code, the beats that break two rules, faults after
                            the first one, and a malformed configuration ahead of a map, each followed by a good
                            configuration and map (see "Error causes" below)
+test=backpressure   6      site_ready low for 9,000 cycles across three maps and three malformed packets, with
                            picks made while the record register is full, then at 35% (finding 7)
+test=reset_a        4      reset of 8 cycles in mid-map, 8 cycles in mid-record, 37 cycles between a configuration
                            and its map with test_mode raised inside it, a beat offered in the first cycle after
                            each reset (finding R2)
+test=reset_b        5      resets of 8 and 19 cycles at fixed times in random traffic with gaps and back-pressure
==================== ====== =====================================================================================

Not covered here: scan shift, timing, the SRAM's BIST pins, and X propagation, which needs a four-state simulator.

Error causes
~~~~~~~~~~~~

An error record carries a cause code in ``site_data[50:48]`` (releases 1.0 and 1.1 sent 0 there). The codes 1 to 7 follow the order of the rules in the interface description (section "Malformed packets"), and site and no-site records keep 0 there. The code is that of the first beat in the packet that breaks a rule. Where that beat breaks two rules the lower code is given, and faults in the dropped rest of the packet do not change it.

The model gives each beat the rules that it breaks and takes the lowest of the first faulty beat. The monitor works the code out again from its own parse of the port, and checks it against every error record that it takes, on top of the comparison of all 64 bits with the case file. The generator refuses ``error_cause`` unless its records tell ``highest_cause`` and ``latest_fault`` apart from the reference, and checks that every code from 1 to 7 occurs. The run has TVALID gaps (a chance of 24 in 256 before each beat, up to 2 cycles) and site_ready high with a chance of 230 in 256. Every packet below is followed by a good configuration and a map with at least one site. Beats are counted from 1.

==== ============================================================ ===============
Code Packet                                                       Rules broken
==== ============================================================ ===============
1    configuration with TLAST on beat 1                           1
2    configuration of three beats, beat 2 with TUSER high         2
3    configuration with TUSER low on beat 2                       3
4    map of 2,048 beats with no configuration                     4
5    map of 300 beats                                             5
6    map of 2,050 beats                                           6
7    map with TUSER high on beat 1,500                            7
2    configuration of four beats, beat 2 with TUSER low           2 and 3
4    map of one beat with no configuration                        4 and 5
5    map of 900 beats with TUSER high on beat 900                 5 and 7
6    map of 2,051 beats with TUSER high on beat 2,048             6 and 7
7    map of 1,000 beats with TUSER high on beat 400               7, then 5
4    map of 50 beats with no configuration, TUSER high on beat 10 4, then 7 and 5
3, 4 configuration with TUSER low on beat 2, then a map           3, then 4
==== ============================================================ ===============

The older runs check codes too. ``malformed`` gives each of the seven codes, ``backpressure`` codes 1 and 4, and ``reset_a`` code 4. The case file of ``reset_b`` expects code 1 in two records, but its resets come before either is taken, so that run checks no code.

Results
-------

On release 2.0's RTL (commit f931316), ``signoff run --only lock,design,bench`` on ``sss_top`` passed 15 of 15 bench items, and every record matched the model. The workload run measured ingest_cycles 2048 and site_latency_cycles 2437.

In the release runs clean_13 (release 2.0) and clean_15 (release 2.1, with the spare cells in the gate-level netlists) every function check of both levels passed, with the same figures as in clean_11:

========  ==============  ==============================  ================  ===========================
Level     Bench           Gate-level runs                 Coverage          Mutants (all, control)
========  ==============  ==============================  ================  ===========================
sss_tile  15 of 15 items  24 of 24 (synthesis and final)  100% lines, 100%  30 of 30, 17 of 20
                                                          branches
sss_top   15 of 15 items  24 of 24 (synthesis and final)  100% lines, 100%  29 of 30, 16 of 20
                                                          branches
========  ==============  ==============================  ================  ===========================

In release 3.0's release run clean_19 the mutants scored 100% over all modules and 90% in control logic at the tile, 96.7% and 80.0% at the top, and both levels covered 100% of lines and branches.

Release 3.0's RTL (the line buffer's slots and the front end's step limit) left one new survivor in the top's draw, mutant 5: bit 15 of slot 2's stored row R-2 stuck at 0 in tile 3. Every locked map keeps its elevations below 32768 except for no-data cells, so that bit never reaches a record. The project's own case ``high_plateau`` (``model/gen_cases.py``, run in sign-off as an ``[[extra_bench]]`` of ``sss_top`` beside the locked bench) builds two maps on a plateau from 40,005 to 40,939 with three bumps, with configurations for which the model gives at least five sites. ``signoff run -j 4 signoff/sss_top.toml --only lock,design,bench,coverage,mutants`` with it (commit 7e89ad7) caught mutant 5 and passed, with the five older survivors listed below. The regenerated locked cases came out byte for byte as they are.

The second case of the project's own, ``flush_wait``, is listed the same way. Its configuration has site count 8, exclusion radius 1, no fuel or divert cost and every safety entry at 100, and its flat map gives eight picks. ``site_ready`` is high while the first five records are taken and low for 100 cycles from the offer of the sixth, so the selector decides its last pick with two records still waiting and stays in its flush state with ``record_free`` low until ``site_ready`` rises. ``signoff run signoff/sss_top.toml --only lock,design,bench,coverage -j 4`` with it passed, with 606 of 606 lines and 301 of 301 branches (section Coverage).

The sections below give how the bench, its mutants and its coverage came to their present form, on releases 1.1 and 1.2. Release 2.0 has release 1.2's RTL, so their figures still describe it.

Error cause runs
~~~~~~~~~~~~~~~~

We first ran the error cause bench against release 1.1's RTL, which leaves bits 50:48 at 0. ``signoff run -j 4 --only lock,design,bench`` failed in the four runs whose error records are taken (``malformed``, ``error_cause``, ``backpressure`` and ``reset_a``). Every failing line is about the cause of an error record, and the monitor's own check gives the same verdict (``error record with cause 0, the packet seen at the port gives 1``).

::

    FAIL  bench        11 of 15 items passed, 10 s
            fail run/test=error_cause: BENCH FAIL [160876, edge 19] record 0 of segment: got row 0 col 0 score 0 pick 0 last 1 no_site 0 error 1 seq 0 cause 0 (0000000500000000), expected row 0 col 0 score 0 pick 0 last 1 no_site 0 error 1 seq 0 cause 1 (0001000500000000)

Against release 1.2's RTL the same command with coverage and mutants passed. Coverage reached 100% of 589 lines and 297 branches, with the two exclusions of release 1.1 (section Coverage). The mutant draw caught 29 of 30 over all modules (96.7%, one more proved equivalent) and 16 of 20 in control logic (80%, one more set aside). Its survivors are the five listed at the end of the Mutants section below (``!first_step`` in tile 1, ``!lane_first`` three times in tile 2, and the lane data enable), and no mutant of this draw fell in the cause code's logic. Release 1.2's sign-off in run clean_05 gave the same figures with the same five survivors, 15 of 15 bench runs and 24 of 24 gate-level items, and the four-state check passed on its RTL (4,509 cycles, 4 records). In run eco2_02 release 1.3's sign-off passed 14 of 14 bench items and 22 of 22 gate-level items at the tile, and 15 of 15 and 24 of 24 at the top.

Mutants
~~~~~~~

The top and the tile each have their own draw. The top's draw puts each mutant into one instance, and the tile's draw puts it into the tile module, so that all four strips carry it. Both are run on this bench.

At the top, the first mutant run, on the eleven runs before the last three cases were added, caught 26 of 30 mutants over all modules and 15 of 20 in control logic, and passed. We then added a test for each survivor that a port can show, and checked it against that mutant's build:

================================================== =============================================== ========
Survivor                                           Test added                                      Result
================================================== =============================================== ========
``aim_col`` bit 2 in the odd column offset, tile 2 cliff map in ``directed``                       caught
``centre_max`` bit 10 in the roughness max, tile 1 raised cell below 1024 in ``directed``          caught
``state == MAP_BEATS`` in the ingest's map abort   map running to beat 4,696 in ``malformed``      caught
================================================== =============================================== ========

The tile's first draw, ``signoff run -j 4 signoff/sss_tile.toml --only lock,design,bench,mutants``, caught 24 of 30 over all modules (80%, against 85%) and 17 of 20 in control logic (85%). Each of the six survivors changes the hazard or the mask of a few cells. In the random maps hazards come in clusters, and the disks of the neighbouring cells cover that change. We added a map for each in which the changed cells alone decide a record. The generator builds the changed mask and keeps a configuration only when the model gives different records for it. Two survivors of the top's draw that we had listed as not shown at the ports fall to the same kind of map, and we added one for each. Every new map was run against the mutant's build:

============================================================ ========================================================== ========
Survivor                                                     Test added                                                 Result
============================================================ ========================================================== ========
``slope_threshold`` bit 1 inverted in the configuration      neighbours' slope equal to the threshold, ``extremes_b``   caught
the no-data flag lost in the odd cell's hazard               no-data cell on a plateau at 0xFFFE, ``extremes_b``        caught
``elevation_old`` bit 0 in the even column's no-data test    the same plateau map                                       caught
``~roughness_threshold`` bit 14 in the odd cell's compare    roughness threshold 0x4190, ``extremes_b``                 caught
window file slot 15, bit 2 on read port 3                    one hazard cell at (47,79), ``directed``                   caught
halo column maximum bit 7                                    raised cell of 700 in column 32, ``directed``              caught
window file ``pair_select`` bit 0 in row 4, tile 2 (top)     low cell at (84,95), second configuration, ``directed``    caught
halo column ``old_over_mid`` stuck at 1, tile 3 (top)        low cell at (84,95), first configuration, ``directed``     caught
``east_max`` bit 6 inverted in the even cell's max compare   cells of 1060 and 1100 at (36,106-107), ``directed``       caught
============================================================ ========================================================== ========

A later run of ``signoff run -j 4 signoff/sss_tile.toml --only lock,design,bench,mutants``, at commit a451f4a with the cases as they were then, caught 29 of 30 over all modules (96.7%, one more proved equivalent and one set aside) and 17 of 20 in control logic (85%). Its one survivor over all modules, mutant 31 (``rtl/sss_tile_mask_cell.v:33``, bit 6 of ``east_max`` inverted in ``centre_max > east_max``, ``centre_over_east_max`` of ``u_mask.u_hazard.u_even_cell``), can lower the 3 x 3 maximum of an even cell whose centre and east column maxima lie within 64 of each other: the cell then takes the lower of the two. Its map raises (36,107) to 1100 and (36,106) to 1060 on terrain at 1000, with a roughness threshold of 80. The mutant gives the even cells (35,106) to (37,106), the west edge of the rough block, a maximum of 1060 and no hazard. The generator computes the hazard map with the compare so changed, checks that it loses those three cells alone, and keeps the configuration only when the model gives different records for it. The same command on the final cases, with that map, caught 30 of 30 over all modules (100%, one more proved equivalent and one set aside) and 17 of 20 in control logic (85%, one more proved equivalent). Its bench check passed all eleven runs, with about 5.5 s of simulation in total. ``signoff run -j 4 signoff/sss_top.toml --only lock,design,bench,coverage,mutants`` on the final cases, with that map, caught 29 of 30 over all modules (96.7%, one more proved equivalent) and 16 of 20 in control logic (80%, one more set aside), and passed.

These survivors have no test, because no sequence at the ports shows them:

- ``!first_step`` stuck at 1 in the SRAM request enable, tile 1 (top). After a map abandoned during its forward pass, a stale write request can write one word in step 0 of the next map. That map's forward pass writes every word again before its backward pass reads any.
- ``!lane_first`` in the forward compute valid and the backward fetch valid, tile 2 (top, three mutants). A map is only abandoned during ingest, before its backward pass, and a later map's own forward pass rewrites the state before it is read.
- the lane data enable stuck on (top). It only adds loads that no step reads.
- ``!lane_first`` in the backward pass's ``score_valid`` (tile). The backward compute flag is clear in every step 0. The last compute of a pass is in step ``SSS_MAP_STEPS - 2``, a map is only abandoned during ingest, before its backward pass starts, and a reset clears the flag.
- ``score_valid`` of the backward pass without its reset (tile). Every map that the tiles step follows configuration word 0, so the first step after a reset is step 0 of a map. The score stage masks the stale flag in that step, and the flag then reloads from the compute flag, which is reset.
- ``pair_count`` of the forward pass without its reset (tile). It is read only under the pass's valid flags, which are reset, and the start of the pass clears it before the first of them rises.

Coverage
~~~~~~~~

The coverage run of release 1.1 on its final cases reached 100% of 576 lines and 99.0% of 287 branches (284), against 90% for both. The first run, before the backpressure and test mode cases, had 97.5%. Two branches were left unreached. Both were unreachable in that RTL, and each got a ``[[coverage.exclude]]`` with its reason in the sign-off configuration:

- ``sss_selector``, the wait for a free record register after a map with a site count of 0. A map is taken only while the selector is idle with no record waiting, and the collect state never raises ``record_valid``, so the record register is free in every collect cycle. The flush wait has the same line text and was left out with it, although the backpressure run reaches it.
- ``sss_tile_forward``, the saturation of the forward distance at 255. Every cell within 7 cells of the map edge is masked, so the forward distance is at most min(3(r-7), 3(c-7), 4(120-c)), which is 192 at its largest (a map with no hazard), and the largest term that the saturation sees is 196. The exclusion stands in both configurations, since the tile's bench covers the same module.

With both exclusions the coverage runs ``signoff run --only lock,design,bench,coverage`` reached 100% of 571 lines and 277 branches at the top, and 100% of 248 lines and 143 branches at the tile. The top's run with the map for the tile's mutant 31 (``--only lock,design,bench,coverage,mutants``) reached 100% of 578 lines and 281 branches.

The selector's exclusion held for the RTL up to release 2.1. With ECO 3 in the RTL the wait is gone, and release 2.2's configuration of the patched copy reached every branch without it (section "Results in release 2.2"). Release 3.0 has the same RTL in the checkout, and its configuration has only the forward distance's exclusion. Without the selector's, the top's coverage run reached 606 of 606 lines and 301 of 301 branches (run coverage_flush_wait). The locked benches reach the flush wait for one cycle only, in the backpressure run. The project's own case ``flush_wait`` holds ``site_ready`` low from the sixth record of an eight-pick map, so the eighth pick is decided while the sixth and seventh records wait, and the flush state waits for its record register for 85 cycles (86 over all fourteen runs, run coverage_flush_wait). A branch that no run reached would still leave 300 of 301 branches, above the 90% limit, and show only as a line in the coverage check's list of uncovered points.

Site count and the adjusted bit
-------------------------------

Release 2.2 changed two rules at the ports (CSARDAS-SSS interface description, section "Site records"). A ``site_count`` of 0 gives eight picks, as 8 and above do. Bit 35 of ``site_data`` (``adjusted``) is 1 in every site and no-site record of a map whose ``site_count`` was 0 or above 8, and 0 in error records. Release 2.2 carried the changes of the model, testbench and cases as a patch that make applied to a copy. Release 3.0 has them in the checkout, as that copy ran them.

In the model the pick limit is 8 for a ``site_count`` of 0 and the smaller of ``site_count`` and 8 otherwise. Site and no-site records carry ``adjusted`` when the count of their map's configuration is 0 or above 8, and error records keep 0 there. The short stream of the self-check has a malformed configuration between a configuration and its map, which must leave the first one's count in force.

Testbench
~~~~~~~~~

The monitor reads ``site_count`` (bits 75:72) from the first beat of each configuration packet at the port, and makes it the count in force when the packet ends well formed. A malformed configuration does not replace it. When a map starts, the monitor notes for that outcome whether the count in force is 0 or above 8, and an error outcome notes 0. Two checks run on every record taken:

- bit 35 against the note of the record's sequence number
- no bit set outside the record's fields (bits 7, 15, 27 to 31, 36 to 39 and 51 to 63), whatever the case file expects

New maps
~~~~~~~~

The bench allows at most twelve runs, so release 2.2 put its maps at the end of four existing cases. Each case draws a random map and configuration that give exactly eight picks at a site count of 8, so that the counts below, at and above 8 give different records.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Maps added
   * - extremes_a
     - The same map at counts 0, 1, 8, 9 and 15. Maps with no candidate above 0 at counts 0 and 12. A second configuration before a map, from 0 to 3 and from 2 to 0.
   * - malformed
     - An error record right after a map of count 9. A malformed map (TUSER high on beat 600) configured with count 0. Malformed configurations between a configuration and its map, which must keep the first count (0 over a malformed 5, and 4 over a configuration of count 0 that ends on its first beat).
   * - backpressure
     - The records of a map of count 0, and later of count 5, held back by ``site_ready`` while the next configuration (count 3, and then 10) is committed and its map streams in.
   * - reset_a
     - Reset at the fourth record of a map of count 0. Reset during the ingest of a map of count 12. Then maps of counts 3 and 0.

The records that the cases already had change with the rule as well. Bit 35 is set in the records of every map with a count of 0 or above 8, and the two maps of count 0 in ``backpressure`` now give their picks in place of a no-site record.

Results in release 2.2
~~~~~~~~~~~~~~~~~~~~~~

These are the figures of release 2.2's sign-off configuration ``sss_top_eco3``, which ran the bench on the patched copy (``--only lock,design,bench,coverage,mutants``). The configuration is at commit c8f57ab. Release 3.0 runs the same bench and cases as ``sss_top``, and its figures are in section Results.

=====================  =======================================================
Check                  Result
=====================  =======================================================
bench                  15 of 15 items
coverage               599 of 599 lines, 301 of 301 branches
mutants, all modules   29 of 30 caught (96.7%), 1 more proved equivalent
mutants, control       16 of 20 caught (80%), 1 more set aside
=====================  =======================================================

The surviving mutants are 26, 94, 99, 104 and 105, in the tile and lane logic, the same as in release 2.1's draw: ``!first_step`` in tile 1's SRAM request enable, ``!lane_first`` three times in tile 2, and the lane data enable (section Mutants). ``sss_top_eco3`` had no selector exclusion. The patch removes the wait for a free record register after a map with a site count of 0, and the flush wait that the same line text also matched is reached by the backpressure run. The exclusion of the forward distance's saturation stays.

Against release 2.1's RTL the patched bench passed 7 of 15 items. Every run with a map of count 0 or above 8 failed, for example:

::

    record with adjusted 0, the configuration seen at the port gives 1

Each of the four new groups of maps, run alone, fails on release 2.1 and passes on the patch.

No mutant of the draw fell in the changed logic, so we ran 18 mutants of that logic by hand, each on a copy of the patched RTL. The bench caught 16. The two survivors both lose a reset:

- ``pick_adjusted`` without its reset. It is loaded again at every take, before a record of that map reads it.
- ``adjusted`` without its reset. The record register is defined at the port only while ``site_valid`` is high, like the other record fields, which have no reset.

No sequence at the ports shows either one, and they stand as the bench's known weakness. In release 2.2 sign-off's ``equiv`` of ``sss_top_eco3`` covered them, because it compared the RTL with the metal netlist, whose spare flops take the logic reset. Release 3.0's netlist is synthesized from the RTL itself, so that cover is gone.

In run eco3_02 sign-off's ``equiv`` of ``sss_top_eco3`` passed 6 of 6 items and ``rtl`` 7 of 7 items, with 16 of 9,805 compare points left to random cycles where the proof was incomplete. ``gatesim`` passed 24 of 24 items.
