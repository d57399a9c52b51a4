CSARDAS-SSS integration notes
=============================

CSARDAS-SSS is delivered as one hard macro, ``sss_top``, of 3,553.92 x 1,776.60 um on IHP SG13G2. It has one clock (``clk``, 8.000 ns), one synchronous reset (``rst_n``) and one supply pair (``VDD``, ``VSS``). Inside it stand four copies of the logic-only tile ``sss_tile`` (720.00 x 1,144.08 um, hardened on its own) and four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs from the kit. The chip sees only the ports of ``sss_top``. What crosses them is given in the CSARDAS-SSS interface description, and the floorplan behind these notes in the specification, chapter "Top floorplan and power grid".

Release 3.0 is the current release: the function of release 2.2 with ECO 3 in the RTL, built again at both levels for lower power (section "Changes from release 2.2"). Its release run clean_19 (commit 4f8851f) built both levels from a clean checkout in one ``make signoff``, signed off ``sss_tile`` and ``sss_top``, and passed every project check. ``signoff run --release`` then passed on both (section Sign-off status). Release 2.2 is release 2.1 with ECO 3, a change of the top's function made in its metal layers alone (the specification, section "Metal-only ECO 3 (release 2.2)"). Run clean_16 (commit c8f57ab) built release 2.1 at both levels from a clean checkout in one ``make signoff``, with the same databases as clean_15, ran ECO 3 on its top, signed off ``sss_tile``, ``sss_top`` and ``sss_top_eco3``, ran the project's own checks on both releases, and wrote and judged both hand-offs. ``signoff run --release`` then passed on all three. Releases 2.1 and 2.2 are rebuilt from that commit. Release 2.1 is release 2.0 with groups of spare cells in both levels (the specification, section "Spare cells (release 2.1)"). Figures below are release 2.1's from clean_15 unless they name another run, and the top's figures of release 2.2 are clean_16's. Release 2.0's come from its release run clean_13 (commit a6c0cbf), and release 1.3's from clean_06; releases 1.1 to 1.3 are rebuilt from their release commit e7cb853. The table of runs names each run (``runs/runs.rst`` and ``runs/signoff.csv``).

Changes from release 2.2
------------------------

Release 3.0 is signed off (release run clean_19, section Sign-off status). It carries ECO 3 in the RTL, so both levels are built again from synthesis and every view is new. The function and its rules at the ports are those of release 2.2. It takes less power at the same clock, outline and pins (the specification, section "Power recovery (release 3.0)"): 123.10 mW in clean_19 against 155.924 mW for release 2.2 in the same workload, both with every tile at its highest strip (run power_01). There is one hand-off again, ``build/handoff``, and no spare cell is used.

Changes from release 2.1
------------------------

Release 2.2 changes one field of the site record and the meaning of one configuration value. It is made as ECO 3 in the metal and via layers of release 2.1's routed top, using its spare cells (the specification, section "Metal-only ECO 3 (release 2.2)"). For the chip:

- A ``site_count`` of 0 gives up to eight picks, as 8 and above do. Up to release 2.1 it gave no pick, only one no-site record.
- ``site_data`` bit 35 (``adjusted``) is 1 in every site and no-site record of a map whose ``site_count`` was 0 or above 8, the values at which the number of picks differs from the field. It is 0 in every other record, error records included. Release 2.1 tied the bit low. It now leaves a register like the other record bits and is held to the same 3.9 ns budget.
- A map with no candidate above 0 still gives one no-site record, with ``adjusted`` as above.

A reader that ignores bit 35 sees no difference except for a ``site_count`` of 0. The exact rules are in the interface description, section "Site records".

Ports, pin positions, outline, supply straps, budgets and cycle counts are those of release 2.1. The tile is release 2.1's, and its views are used unchanged. The top's views are new and are written from the ECO's database. The ECO's target is that only Metal1, Via1, Metal2, Via2 and Metal3 of the top change, and the hand-off lists the masks that differ from release 2.1's top GDS, layer by layer. The used spare flops stay on their scan chains, so the chain lengths do not change, and the top's spare list marks the cells that the change uses. As with every release, the top's views of release 2.2 must not be mixed with those of release 2.1.

Changes from release 2.0
------------------------

Release 2.1 changes nothing at the block's edge. Function, ports, pins, outline, SRAMs, layers, supply straps, budgets and cycle counts are those of release 2.0, and the RTL is the same. For the chip:

- Each tile holds 24 spare groups and the top's own logic 66, each of 16 cells (two inverters, two NAND2, two NOR2, an AOI21, an OAI21, a mux, an XOR, a ``sg13g2_buf_4``, a delay cell, a clock gate, a scan flop and two tie cells). Every standard cell lies within 150 um of a group. The hand-off lists every spare cell of each level (section Hand-off views).
- The spare gates are tied and dont_touch. The spare flop of each group is clocked every cycle through its group's clock gate, reset with its neighbours and on a scan chain, so the chains are longer: 1,859 flops in each tile chain and 2,196 to 2,197 in each of the block's eight chains (section Scan).
- The top's ECO now also pads the ``s_axis_tready`` register's clock for the port's hold at the fast corner (runs clean_14 and trial 15 in ``runs/clean_14_release21.rst``). The port's budgets are unchanged.

What the spares cost, from clean_15:

=====================================  =====================  ======================
Figure                                 sss_tile               sss_top, own logic
=====================================  =====================  ======================
groups, cells                          24, 384                66, 1,056
area                                   5,530 um²              15,208 um²
share of the level's cell area         1.13%                  3.54%
placed cells, with / without spares    29,671 / 29,287        28,099 / 27,043
clock gate pins added to the tree      24 (0.12 pF)           66 (0.33 pF)
power at typical, workload             0.239 of 30.81 mW      0.651 of 32.40 mW [1]
leakage at typical                     0.1 of 6.1 uW          0.2 of 106.9 uW [1]
=====================================  =====================  ======================

[1] The top's own power includes its four SRAMs. The spares' power is nearly all in the spare flops and their clock gates. The clock gate pins are counted at the typical corner's input capacitance of ``sg13g2_slgcp_1`` (4.98 fF). Sign-off's placed-cell figure counts the spares, and the cells at synthesis and the window file share leave them out.


Changes from release 1.3
------------------------

Release 2.0 is built afresh from the RTL, so every view of both levels is new. For the chip:

- ``clk`` runs at 125 MHz (8.000 ns) in functional mode, against 115 MHz (8.695 ns). Shift stays at 40 ns.
- The stream budget is 65% of the cycle, so ``s_axis_*`` inputs and ``s_axis_tready`` get 5.20 ns in place of 5.65 ns, and ``s_axis_tready`` must reach its pin within 2.5 ns of the ``clk`` pin in place of 2.8 ns. The site, status and other port budgets keep their nanoseconds (section Budgets).
- The tile's port budgets were derived again (inputs 3.0 ns, at the earliest -0.25 ns, -0.35 ns on the configuration inputs and -0.45 ns on SRAM read data). They lie inside the block and change nothing at its ports.
- The function, with the error record's cause code, the ports, the pin positions, the outline, the supply straps and the cycle counts (2,048 cycles to ingest a map, the last record within 2,600 cycles of its last beat, the edges of ``s_axis_tready``) are those of release 1.3.
- Power rises with the frequency (section "IR drop and power").
- Every view is characterized with the kit's standard-cell Liberty, revision 0.1.4, as in release 1.3, now from synthesis on. View accuracy judges the slow, typical and fast views, where release 1.3 read its typical views back without judging them.

A chip timed with the flow platform's Liberty, revision 0.1.3, should take release 1.2. Mixing revisions misstates the block by the difference between the libraries, which on release 1.1's tile and release 1.2's top was 0.07 ns and 0.29 ns of setup (run eco2_01). The files of one release never mix with those of another: the netlist, SPEF and Liberty of one do not match the GDS or netlist of the other.

Sign-off status
---------------

==============================  ==========================  =========================  ====================  ==========
Level                           Plain run                   ``--release``              Setup / hold          IR drop
==============================  ==========================  =========================  ====================  ==========
sss_tile, release 3.0           PASS, 28 checks             PASS, 29 checks            +0.119 / +0.080 ns    0.098%
sss_top, release 3.0            PASS, 30 checks             PASS, 31 checks            +0.117 / +0.024 ns    0.355%
sss_top_eco3, release 2.2       PASS, 31 checks             PASS, 32 checks            +0.211 / +0.055 ns    0.227%
sss_tile, release 2.1           PASS, 28 checks             PASS, 29 checks            +0.149 / +0.080 ns    0.099%
sss_top, release 2.1            PASS, 30 checks             PASS, 31 checks            +0.214 / +0.055 ns    0.227%
sss_tile, release 2.0           PASS, 28 checks             PASS, 29 checks            +0.054 / +0.081 ns    0.101%
sss_top, release 2.0            PASS, 30 checks             PASS, 31 checks            +0.119 / +0.064 ns    0.387%
sss_tile, release 1.3           PASS, 29 checks             PASS, 30 checks            +0.017 / +0.036 ns    0.096%
sss_top, release 1.3            PASS, 31 checks             PASS, 32 checks            +0.049 / +0.076 ns    0.211%
==============================  ==========================  =========================  ====================  ==========

Every project check passed on release 3.0 in clean_19: flat timing of both netlists (func +0.117 / +0.024 ns, every tile input within the tile's budgets), the clock reports of both levels, the scan shift simulation, the four-state check, the window file share (25.56%), the spare lists, the pins of both abstracts against release 2.2's, and the view accuracy check. ``signoff/pending`` is empty.

Release 2.2's sign-off (clean_16) also held ``[frozen]``: against release 2.1's top no cell was added, removed, moved or resized, the pins, the outline and every base layer were unchanged, Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 had no change, and 27 nets were rerouted, the nets that the change touches. Release 2.1's tile is the tile of release 2.2, and clean_16 signed it off again with clean_15's figures. Every project check passed on release 2.2's top in clean_16 as well: flat timing with the tile, the clock report, the scan shift simulation with the used spare flops on their chains, the four-state check of the patched RTL, the floorplan check with the used spares held to the mapping table, and the view accuracy of release 2.2's views. The mask comparison of the two releases' top GDS found Metal1, Via1, Metal2, Via2 and Metal3 changed and nothing else.

Every project check passed in clean_15: flat timing of both netlists (func +0.214 / +0.055 ns, every tile input within the tile's budgets), the clock reports of both levels, the scan shift simulation, the four-state check, the window file share (26.96%) and the view accuracy check. The first release run of release 2.1, clean_14, signed both levels off with the top's hold at ``s_axis_tready`` at +0.010 ns, and failed only its flat timing check, which took the spare gates' open outputs for missing parasitics. Release 2.0's release run was clean_13, and its first, clean_11, had left the top unsigned (the specification, section "125 MHz grade (release 2.0)").

Setup is func mode at the slow corner and hold func mode at the fast corner, with sign-off's extraction and the top timing the tiles by their views. The checks cover setup and hold in both modes at every corner, DRC with the kit's deck and no waiver, LVS, antennas, static IR drop, clocks, the power grid, equivalence, the gate-level bench runs, coverage, mutants and, at the top, the levels check. The project's own checks cover flat timing of both netlists, the clock reports, the scan shift simulation, the four-state check, the window file share and the view accuracy check.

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

The budgets are those of the specification. Each is the external delay that the chip may take, counted from the mean clock arrival of the level's own registers. At the top that mean is taken over the top's registers alone, without those inside the tiles. The block's insertion delay up to that mean is thus already inside the budgets. Sign-off's clocks check prints the mean at every corner (its ``port_skew`` items, and the figures ``clock_arrival_clk_MODE_CORNER_ns`` in ``build/signoff/LEVEL/report.json``).

The hand-off SDC files contain SDC commands alone. They source no file and call no Tcl procedure, so they need nothing outside the hand-off folder. Each budget is written as a number against the clock pin of the register whose arrival lies nearest that mean (``-reference_pin``), which the SDC of each release names (in release 1.3, ``u_selector/u_list/g_entry[3].held[20]$_DFF_P_/CLK`` at the top and ``u_row_store/pair[13][9]$_DFF_P_/CLK`` in the tile). That pin exists only inside the block, so the hand-off SDC applies to the block's own netlist, read with its SPEF, where it follows the arrival at each corner. The chip times the block from its Liberty views instead, whose arcs start at the ``clk`` pin and carry the insertion.

===========================================================================  ===========  =====  =======
Ports                                                                        func, max    min    shift
===========================================================================  ===========  =====  =======
``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``      5.2 ns in    0 ns   20 ns
``s_axis_tready``                                                            5.2 ns out   0 ns   20 ns
``site_ready``                                                               3.9 ns in    0 ns   20 ns
``site_data``, ``site_valid``, ``status_busy``, ``status_error``             3.9 ns out   0 ns   20 ns
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``                           4.35 ns in   0 ns   20 ns
``scan_out``                                                                 4.35 ns out  0 ns   20 ns
===========================================================================  ===========  =====  =======

The budgets assume that every input is driven by an ``sg13g2_buf_4`` and that every output drives a load of 20 fF. A weaker driver or a larger load takes its extra delay out of the chip's share. Each port is registered beside its pin. Only the handshake gate (``s_axis_tvalid`` with the TREADY copy, ``site_ready`` as the load enable of the record register) and hold buffers stand between a pin and its flop.

``s_axis_tready`` must also reach its pin within 2.5 ns of the ``clk`` pin, insertion included, because the gridder uses it straight from the boundary (section Clock).

The slow, typical and fast Liberty views give the setup and hold arcs of the inputs and the clock-to-output arcs of the outputs from the ``clk`` pin, at a 20 fF load. The inputs are given as the latest and the earliest arrival that the views allow at the pin, counted from the edge at the ``clk`` pin, and the outputs as the latest and the earliest clock-to-output. Worst bit of each group, run clean_13, in ns (setup and recovery arcs give the latest input, hold and removal arcs the earliest):

=============================================  ============  =====  =====  =====
Ports                                          Arc           slow   typ    fast
=============================================  ============  =====  =====  =====
``s_axis_tdata``                               latest in     7.407  7.600  7.692
``s_axis_tdata``                               earliest in   0.873  0.622  0.483
``s_axis_tvalid``                              latest in     7.074  7.320  7.475
``s_axis_tvalid``                              earliest in   0.049  0.091  0.115
``s_axis_tuser``, ``s_axis_tlast``             latest in     7.485  7.641  7.726
``s_axis_tuser``, ``s_axis_tlast``             earliest in   0.236  0.248  0.244
``s_axis_tready``                              latest out    1.953  1.281  0.899
``s_axis_tready``                              earliest out  1.661  1.079  0.747
``site_ready``                                 latest in     7.620  7.742  7.796
``site_ready``                                 earliest in   0.440  0.380  0.345
``site_data``, ``site_valid``, ``status_*``    latest out    3.683  2.290  1.501
``site_data``, ``site_valid``, ``status_*``    earliest out  1.873  1.226  0.848
``rst_n``                                      latest in     5.825  6.632  7.083
``rst_n``                                      earliest in   0.372  0.307  0.276
=============================================  ============  =====  =====  =====


The Liberty views are written in the flow's combined mode. It leaves ``scan_en`` and ``test_mode`` free and times the functional and shift paths together at 8.000 ns. The views therefore contain the scan arcs, and the arcs at the test ports (``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``) belong to shift rather than to functional operation. In functional timing the chip must hold ``test_mode`` and ``scan_en`` at 0 by case analysis (``set_case_analysis 0``), as the block's own func mode does. Shift is timed at 40 ns, as in the shift SDC.

Clock
-----

``clk`` enters on Metal4 at x = 1,657.92 um on the south edge, in the channel between tiles 1 and 2. That is 119 um west of the middle of the edge, because the east region is wider than the west one. From there a buffered trunk runs along the south band and up the channel to the north band. Each tile's ``clk`` pin and each clock region of the top gets its own spoke, and the clock gates stand at the leaves. The tree is described in the specification, chapter "Top floorplan and power grid", section "Clock tree".

Insertion at the slow corner, with the flow's extraction of the final database, against the specification's limits: 4.6 ns for any register, 1.5 ns for the stream port registers, 0.5 ns between a port register and the mean of the top's registers, 2.5 ns from the ``clk`` pin to ``s_axis_tready``, and the allocations of 1.3 ns for the top's tree to a tile's ``clk`` pin and 1.4 ns for the tile's own tree:

=====================================  ====================  ====================  ==========
Figure                                 Release 2.1           Release 2.0           Limit
=====================================  ====================  ====================  ==========
top registers from the ``clk`` pin     1.139 to 1.957 ns     1.228 to 1.950 ns     4.6 ns
mean of the top's registers            1.668 ns              1.665 ns
stream port registers, latest          1.446 ns              1.402 ns              1.5 ns
port registers from the mean           0.428 ns              0.399 ns              0.5 ns
``clk`` pin to ``s_axis_tready``       2.049 ns              2.064 ns              2.5 ns
top tree to a tile's ``clk`` pin       0.669 to 1.063 ns     0.658 to 1.105 ns     1.3 ns
tile's own tree                        1.009 to 1.338 ns     0.997 to 1.335 ns     1.4 ns
tile registers from the ``clk`` pin    up to 2.401 ns        up to 2.440 ns        4.6 ns
=====================================  ====================  ====================  ==========

These are the project's clock reports (``make top-clock``, ``make tile-clock``) of runs clean_15 and clean_13, at the slow corner with the flow's extraction and late arrivals. The registers include the spare flops. Sign-off's own port window, from the midpoint of early and late arrivals on its extraction, read 0.407 ns in clean_15 and 0.423 ns in clean_13.

Release 1.3 read 1.500 ns at the stream port registers and 2.551 ns from the ``clk`` pin to ``s_axis_tready`` (clean_06). The stream registers are the latest port registers, because they lie about 2.1 mm of trunk from the ``clk`` pin. The chip needs no balancing of its own to the block. Its registers on these ports are timed against the views, which carry the insertion.

Reset and test mode
-------------------

``rst_n`` comes from the chip's reset controller, synchronous to ``clk`` and active low. It must be held low for at least 8 cycles. The top registers it twice and each tile once more. If ``rst_n`` is sampled low at edge ``n``, ``s_axis_tready`` is low from edge ``n + 1`` and ``site_valid``, ``status_busy`` and ``status_error`` from edge ``n + 2``. Once it is sampled high at edge ``m``, ``s_axis_tready`` rises at edge ``m + 4``. The exact rules are in the interface description, section "Reset".

In functional mode ``test_mode`` and ``scan_en`` must be held low. With ``test_mode`` high the logic reset is ``rst_n`` itself, in the top and in every tile, so a shifted 0 never clears a chain. ``rst_n`` must be held high during shift. What ``rst_n`` clears in test mode, and how the block returns to functional mode, is given in the interface description, section "Test mode".

The four SRAMs cannot be tested from the block's ports, and the chip's test plan must carry them as a coverage gap. Each wrapper holds its macro disabled (``A_MEN`` low) while ``scan_en`` is high, so shifting never reaches the array. The BIST ports of every macro are tied off inside the block (``A_BIST_EN`` and the other BIST inputs at 0), so no memory test can be applied to the arrays from outside. The chains reach the wrapper's registers and the logic around each macro, but never the array, its decoders or the path from the array to the read data register. In functional operation a map writes and reads the arrays only with the distances that it produces.

Scan
----

Every flop of both levels is a scan flop and every clock gate has its test enable on ``scan_en``. There is one shift mode:

=========  =========  ===========  =======  ===========
Mode       scan_en    test_mode    rst_n    clk period
=========  =========  ===========  =======  ===========
func       0          0            any      8.000 ns
shift      1          1            1        40 ns
=========  =========  ===========  =======  ===========

The block has eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain ``2t + c`` runs through chain ``c`` of tile ``t`` and ends on a top register beside its ``scan_out`` pin, so ``scan_out`` meets its functional budget.

The chain file of each level in the hand-off gives every chain's first and last flop and its length. The error record's cause code put six flops into the top's chains in release 1.2. Release 2.1's spare flops lengthen every chain: 24 flops in each tile (two chains of 1,859) and 66 in the top's own logic, so the block's chains hold 2,196 to 2,197 flops.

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

IR drop and power
-----------------

The specification allows 3% of static IR drop per rail. The drops of the two levels add, so each level takes 1.5%. Release 1.3 read 0.096% in the tile and 0.211% at the top (clean_06), and release 2.0's figures are in section Sign-off status. Sign-off solves each level with ideal supplies at its own supply pins: the Metal5 straps of the tile and the TopMetal1 straps of the top. The top run counts each tile as the power of its own run. The drop in the chip's grid up to the TopMetal1 straps is outside these 3%.

Release 2.2 takes 155.62 mW at the typical corner in the same run, with the top's IR drop at 0.227% (clean_16). Release 2.1 takes 155.64 mW at the typical corner (1.20 V, 25 C) in the workload bench run, with its IR drop at 0.099% in the tile and 0.227% at the top (clean_15). Of that, the spare cells take 1.61 mW (section "Changes from release 2.0"). Release 2.0 took 153.02 mW, against 141.51 mW for release 1.3 (clean_06). The frequency alone would add about 9% (the specification, section "125 MHz grade (release 2.0)"). Both figures are estimates (section "What rests on a model").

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
``LEVEL_typ.spef``               parasitics from sign-off's extraction, nominal RC           typ_1p20V_25C
``LEVEL_fast.spef``              parasitics from sign-off's extraction, minimum RC           fast_1p32V_m40C
``LEVEL_func.sdc``               constraints with every budget resolved to numbers           func
``LEVEL_shift.sdc``              the same                                                    shift
``LEVEL_scan_chains.txt``        each chain's first and last flop and its length (at the
                                 top, the flops before and after the tile's chain)
``LEVEL_spares.txt``             every spare cell: group, instance, master, lower-left
                                 corner (um) and orientation, from the final database
===============================  ==========================================================  ================================

The top's GDS already holds the tiles and the SRAMs, and its LEF and Liberty views cover the whole block, so placing, routing and timing the block as a macro needs only the top's views. The top's netlists, however, instantiate ``sss_tile`` four times and hold none of its cells. Gate-level simulation, flat timing and LVS of the chip therefore also need the tile's ``sss_tile.v`` or ``sss_tile.pg.v`` and its SPEF, with the kit's SRAM models. The top's SPEF holds the top's own nets only, so a flat analysis reads the tile's SPEF once for each tile instance (``read_spef -path``).

The setup and hold arcs of the Liberty views carry the SDC's 5% derates. ``write_timing_model`` sets the derates aside while it writes a view, and a parent's ``set_timing_derate -cell_delay`` scales a block's delay arcs but never its check arcs (in OpenSTA only ``-cell_check`` reaches them). ``scripts/write_views.tcl`` therefore times each input's setup and hold margin again with the derates in force and writes it into the view. Setup margins are timed behind an ``sg13g2_buf_4``, hold margins with an ideal input transition, since the arcs are single values that do not follow the transition at the pin. The clock-to-output arcs stay without derates, because the parent derates them. Where a port's earliest clock-to-output path is more than 0.5 ps ahead of its latest, the arc is written twice, with the latest and the earliest delay, under the conditions ``clk`` and ``!clk``. A Liberty arc holds one delay, and OpenSTA keeps two arcs between the same pins only under different conditions. Nothing holds ``clk`` constant, so both arcs stay enabled and the earliest one serves min paths. With the kit's Liberty (0.1.4) every output of both levels needs the pair, because its cells give smaller pin capacitances for min delays. The top's flow and sign-off read the tile's views in the same form.

The abstract LEF carries, on every signal pin, the gate area that the pin reaches inside the block (``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``) and the diffusion area of the pin's drivers and antenna diodes (``ANTENNADIFFAREA``), both on the pin's layer. The figures are summed from the cells' antenna models in the routed database by ``scripts/lef_antenna.py``, and the file is read back in OpenROAD. With them a parent's ``check_antennas`` judges the nets that end at a block pin. Without them such a net has no gate and is skipped. The top's own sign-off judges its nets into the tile pins in the same way.

The Liberty views declare ``VDD`` and ``VSS`` as plain input pins with zero capacitance, not as ``pg_pin`` groups, because OpenROAD's ``write_timing_model`` writes them so. A tool that expects supply pins in a Liberty cell must be told to ignore these two.

Release 2.2 had a hand-off of its own, built at commit c8f57ab beside release 2.1's in the same form, with the top's views from the ECO's database and the tile's of release 2.1. Its top's spare list marked each spare cell ``used`` or ``spare`` by the ECO's mapping table, and one more file listed the masks that differ from release 2.1's top GDS. Both belong to release 2.2 and are rebuilt from that commit.

The scan chain files are written by the stitch at global placement (``scan_chains.txt`` in each level's reports) and copied as they are. The spare lists are written from each level's final database by ``scripts/spare_list.tcl``, and the read-back holds every line to the hand-off netlist and to the database, with every group complete.

Derating the views
~~~~~~~~~~~~~~~~~~

The chip derates the block's instance as any cell: ``set_timing_derate -cell_delay`` (and ``-net_delay`` on its own nets) scales the clock-to-output arcs, which are written without derates. The setup and hold arcs already carry the block's own 5% derates on its internal paths, so no ``-cell_check`` derate should be applied to them. A chip that uses more than 5% of OCV must add the difference to the block's check arcs itself. The views assume propagated clocks at the parent; with an ideal clock OpenSTA subtracts the block's clock tree path from its hold checks.

Accuracy
~~~~~~~~

``make view-accuracy`` (run by ``make handoff``) times each level's slow, typical and fast views against its hand-off netlist and parasitics in OpenSTA, port by port (the checks notes, section "Timing view accuracy"). Both sides read the SDC that the views are written with, its derates included, so the view is derated as any block instance is in a parent. No check arc may be optimistic by more than 1 ps, and a clock-to-output arc must agree within 10 ps either way, since it serves both the latest and the earliest arrival. Differences in ns, positive when optimistic:

=========  ======  ====================  =====================  ==========================
Level      Corner  Setup arcs, optimism  Hold arcs, optimism /  Clock to output, latest /
                                         pessimism              earliest, worst difference
=========  ======  ====================  =====================  ==========================
sss_tile   slow    0.000                 -0.013 / +0.054        0.003 / 0.002
sss_tile   typ     0.000                 -0.007 / +0.027        0.003 / 0.002
sss_tile   fast    0.000                 -0.003 / +0.011        0.002 / 0.002
sss_top    slow    0.000                 -0.014 / +0.050        0.002 / 0.002
sss_top    typ     0.000                 -0.008 / +0.024        0.002 / 0.002
sss_top    fast    0.000                 -0.003 / +0.010        0.002 / 0.002
=========  ======  ====================  =====================  ==========================

These are of run clean_13, whose view accuracy passed at every corner.

The hold pessimism comes from the ideal transition with which the hold margins are timed. The plain netlist holds the antenna diodes: without a pin that the SPEF names, OpenSTA drops the parasitics of the net beyond it and times the net too fast, which once made views look 0.31 ns optimistic in hold at ``lane_data[16]``. The read-back therefore fails on any SPEF warning.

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

What rests on a model
---------------------

These results rest on a typical-only or abstract model, and are estimates:

- Power and IR drop use the typical corner only, and zero-delay activity, so glitch power is left out.
- The top's sign-off timing uses the tile's Liberty views, not its netlist. The project's flat timing of both netlists (``make flat-timing``) checks the same paths with the tiles' netlists and SPEF, in both modes.
- The Liberty views of the top handed to the chip are interface models of the same kind. They time the tiles by the tile's own views, so an error in those views carries into them.
- The SRAM is timed by the kit's Liberty, whose fast view is at 1.32 V and -55 C, for a fast corner that is signed off at -40 C.
