Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it. A second review of the plan added two cases (R1 and R2). A review of the closure changes to the clock structure and the tile budgets added C1 to C6, whose rows name the checks of a clean ``make signoff``. A review of the 125 MHz grade (release 2.0) added 14 to 16, a review of the spare cells (release 2.1) added 17 to 20, a review of the metal-only ECO 3 (release 2.2) added 21 to 24, a review of power recovery (release 3.0) added 25 to 28, and a review of the two tile changes that release 3.0 made for power (the line buffer's slots and the front end's step limit), which ran the unit mask bench with maps stopped in and after the drain and found no functional fault, added 29 to 32. Each row gives the failing case, its severity, the fix in the specification, and the testbench run or flow run that covers it. Run names are those of the top-level testbench (``tb/sss_tb.sv``) and of the records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Backward pass, row 50: tile 1 needs d(50,64) from tile 2 inside its one-cycle loop at the start of its slot, but with registers at both ends the value arrives one or two cycles late, so column 63 uses the previous row's value.
     - high
     - Each tile runs one slot plus L = 2 steps behind its neighbour in both passes. The receiving tile registers the value at its boundary before the loop.
     - bench run ``test=boundary`` (paths that cross every strip boundary along a row, both directions, cell by cell through the records)
   * - 2
     - Tile 1, mask row 60: its own bits are complete before tile 2's halo bits arrive, and the next row's bits overwrite the assembly.
     - medium
     - The row assembly holds the finished row apart from the row being filled (specification, section Row assembly).
     - bench run ``test=boundary`` (hazards in the outermost 8 columns of every strip)
   * - 3
     - Two independent passes combined by a minimum give 56 instead of 47 at (50,60) for a disk hazard around (40,80) and the border.
     - high
     - The backward pass starts from f and reads its own previous row d.
     - bench run ``test=directed``; the model's own check against a brute-force search on small maps (``python3 model/sss_model.py --self-check``)
   * - 4
     - Tile 3's first backward pair needs f(127,31) in the cycle that computes it.
     - low
     - Row 127 is read from the previous-row flops, and the schedule budgets the turn.
     - bench run ``test=workload``: the last record leaves 2,436 cycles after the map's last beat, against 2,600 (sign-off runs tile_06 run 3 and top_04), and 2,437 cycles since change 8 of the specification
   * - 5
     - Flat map, aim point (64,64), fuel_coef 1, R = 3: the 16 best cells lie within one exclusion radius, so one record leaves for a site count of 8.
     - high
     - A candidate is the best cell of a 16 x 16 block, and the list keeps the best 16 of the 64.
     - bench run ``test=directed`` (8 records expected)
   * - 6
     - Shifting through a tile chain while the tile's reset register holds 0 clears the tile.
     - high
     - Both reset registers are bypassed in test mode, and rst_n is held high during shift.
     - scan shift simulation on the final netlists (``make scan-shift``): the tile's 2 chains of 1,847 flops pass (tile_06 run 3), and so do the top's 8 chains of 2,173 flops (top_04)
   * - 7
     - site_ready held low across several maps: a later configuration overwrites the selector's fields, and a later backward pass mixes candidates.
     - high
     - The backward pass of a map waits for every record of the previous map; the selector copies its fields; the stream is held off while an error record waits.
     - bench run ``test=backpressure``
   * - 8
     - The TREADY bound counted from the register's clock pin lets 3.0 ns pass.
     - medium
     - The bound is from the clk pin to the s_axis_tready pin, insertion included, and the register sits at its pin on the earliest leaf.
     - the project's clock report on the final top (``make top-clock``, figure ``tready_clock_to_port_ns``): 3.070 ns in top_04, where the ECO's hold repair had put a 0.92 ns delay cell between the register and the pin, and 2.551 ns against 2.8 ns in release 1.3 (clean_06). The 125 MHz grade's bound is 2.5 ns (run clean_11).
   * - 9
     - A scan chain ending inside tile 0 misses the scan_out budget by about 1.4 ns.
     - high
     - Every chain ends on a top register beside the scan_out pins.
     - sign-off timing in func mode at the slow corner (top_04): every output meets its budget, the worst being ``s_axis_tready`` at +1.369 ns, so ``scan_out`` does too; the scan shift simulation passes on the final top (``make scan-shift``, 8 chains of 2,173 flops, top_04)
   * - 10
     - A west-edge clock root puts the east site registers 1.5 ns after the stream registers.
     - high
     - clk enters at the middle of the south edge and the top's registers form one balanced tree.
     - sign-off clocks check (top_04): port registers within 0.416 ns of the mean at the slow corner; the project's clock report (``make top-clock``, top_04): registers 1.29 to 2.00 ns. The stream port registers, at 1.741 ns in top_04, got a clock branch of their own and arrive at 1.500 ns against 1.5 ns in release 1.3 (clean_06)
   * - 11
     - A top register at 1.5 ns launching into a tile register at 3.6 ns misses hold at the fast corner.
     - medium
     - The top tree reaches a tile's clk pin within 1.2 ns and the tile's tree stays within 1.2 ns; the tile's minimum input delays budget the step.
     - tile constraints (``constraints/``); flat timing of both final netlists (``make flat-timing``, tile_06 run 3 and top_04): no hold miss from a top register into a tile at the fast corner in either mode. In top_04 the top tree reached tile 0's clk pin at 1.245 ns against 1.2 ns (``make top-clock``), and flat func hold missed by 0.016 ns on five SRAM write data paths of tile 2. The allocations were then derived again as 1.3 ns and 1.4 ns (Tile flow and constraints, section Tile constraints), and release 1.3 reads 1.171 ns and 1.339 ns, with flat func hold +0.074 ns (clean_06)
   * - 12
     - With no logic allowed between pin and flop, a registered site_ready cannot drive a correct valid/ready port.
     - medium
     - Only the handshake gate and hold buffers stand between a pin and its flop.
     - bench runs ``test=backpressure``, ``test=random_a`` and ``test=random_b`` (random site_ready and TVALID gaps); sign-off hold at the fast corner: +0.053 ns in func mode and -0.230 ns in shift mode at the tiles' score outputs in top_04, and met in both modes in every release from 1.1 on (clean_04 to clean_06)
   * - 13
     - The tile abstract blocks Metal1 to Metal5, so a clock trunk through the middle of the die cannot cross a tile.
     - medium
     - Every top-level net runs in the bands, bays and channels.
     - the top's global route with no overflow (top_03d and later), detailed routing with no violation and sign-off's routing and DRC checks (top_04), and its layout picture (``runs/top_04_final.png``)
   * - R1
     - Tile 0 starts forward row r, then TVALID drops for 10 cycles after beat 7. Stages timed in clock cycles let tile 1 take f(r-1,31) as its west neighbour, and a tile frozen while the feeder runs loses exchanged values.
     - high
     - One registered step strobe (lane_advance) steps every tile stage and every halo feeder register, and all slot, L and skew delays count steps.
     - bench runs ``test=random_a``, ``test=random_b`` and ``test=boundary``, with TVALID gaps inside rows
   * - R2
     - Reset in mid-traffic: the reset register drives the s_axis_tready flop's reset pin 1.5 mm away, about 3.3 ns after the clk pin against 2.8 ns, on an arc that static timing does not check.
     - high
     - s_axis_tready is cleared through its D input from the first reset register, and the logic behind it is reset from a second register one cycle later.
     - bench runs ``test=reset_a`` and ``test=reset_b`` (TREADY low from the edge after rst_n is sampled low, checked at every edge); the TREADY path is then an ordinary register-to-output path, met in sign-off at the slow corner (+1.369 ns, top_04)
   * - C1
     - Tile outputs at the fast corner. The minimum output delay of 0 ns rests on tile data leaving at least 0.5 ns after the top's capture edge, but the derived step is below zero for tile 1. Its clk pin is reached at 0.62 ns (top_04) or 0.71 ns (top_05) and its tree starts at 0.81 ns once the port model's 0.2 ns is taken off, so its registers clock from about 1.4 ns, while the top's registers run to 2.00 ns (top_04) and 2.12 ns (top_05). Sign-off of top_04 missed hold in shift mode by 0.230 ns from ``g_strip[1].u_tile/score_low[7]`` into the selector's block input. The SRAM that captures ``mem_address`` and ``mem_write_data`` needs up to 0.34 ns of hold on its address at the fast corner (the macro's fast Liberty view), more than a flop.
     - medium
     - Derive the minimum output delay from the smallest step at the fast corner and the hold of the capturing register or macro, or state that the top's hold repair in both modes carries these paths, and remove the 0.5 ns claim.
     - clean ``make signoff``: the top's sign-off hold at the fast corner in func and shift mode, and ``make flat-timing`` hold in both modes at the fast corner
   * - C2
     - Tile input setup budget. The derivation of the 3.5 ns input delay still assumes that the tile's registers clock at least 0.5 ns after the top's (the tile SDC's comment says 0.5 to 1.1 ns), which the derived step below zero contradicts. With tile 1's registers from about 1.4 ns and a launching top register at up to 2.0 to 2.1 ns, the top keeps about 3.5 + (1.4 - 2.1) = 2.8 ns from its register's clock to the tile pin, not 4.0 ns. The only support given is the setup slack of top_04 with tile_06 run 3, whose top tree has since been replaced.
     - low
     - State the top's share as 3.5 ns plus the smallest step (about 2.8 ns), with the paths that use it, or lower the input delay. Correct the tile SDC's comment to the derived step.
     - clean ``make signoff``: the top's sign-off setup at the slow corner in func mode through every tile input, and ``make flat-timing`` setup in both modes at the slow corner
   * - C3
     - Tile input hold budget of -0.5 ns. The 0.6 ns bound on the step is the 0.48 ns seen at a tile clock gate's pin on ``lane_advance`` plus 0.12 ns. The tile SDC counts from the mean of the tile's registers, which leaves the gates out and lies a gate's delay behind them (0.25 to 0.35 ns a clone at the slow corner, about 0.12 to 0.16 ns at the fast corner at the ratio 0.77 / 1.66 of the top's mean arrivals in top_04). On that path the step to the reference is thus about 0.60 to 0.64 ns, at or over the bound. The bound also comes from top_04's tree, and the new region balance leaves regions without a port register unpadded, which moved the earliest top register from 1.35 to 1.11 ns at global route (top_05). The 0.80 ns of flat hold slack was measured with the hold buffers of the -1.0 ns budget, so about 0.3 ns of it remains with -0.5 ns on the old tree.
     - low
     - Measure the step from the earliest top register that launches a tile input to the mean of the tile's registers at the fast corner on the rebuilt trees, and set the minimum input delay from that figure.
     - clean ``make signoff``: ``make flat-timing`` hold in func and shift mode at the fast corner through every tile input, and the tile's sign-off hold at the fast corner
   * - C4
     - Hold at ``s_axis_tready``. The ECO now keeps the whole ``s_axis_tready`` path out of repair, hold included, although the ECO of top_04 found that path short of hold and put a 0.92 ns delay cell on it. The minimum output delay of 0 ns counts from the mean of the top's registers, and the stream branch keeps the stream registers early (1.44 ns against a mean of 1.72 ns at global route in top_05, where top_04 had 1.74 ns against 1.66 ns), so the port's hold gets tighter while no cell may be added. No section shows the hold at that port at the fast corner.
     - medium
     - Give the hold of ``s_axis_tready`` at the fast corner in both modes, from the register's offset to the mean, its clock-to-output and the pin wire. Where it misses, clock the register later in its own region, within the 2.8 ns bound (2.423 ns at global route in top_05) and the 0.5 ns window.
     - clean ``make signoff``: the top's sign-off hold at the fast corner in func and shift mode at ``s_axis_tready``, and ``make top-clock`` (``tready_clock_to_port_ns``)
   * - C5
     - Port register window. The region balance pads a region until its earliest port register is within 0.4 ns of the mean, judged on placement parasitics, which leaves 0.1 ns to the 0.5 ns window. In top_05 the placement estimate and the global route differ by 0.21 ns on the stream registers (1.646 and 1.437 ns) and by 0.25 ns on the mean (1.968 and 1.720 ns), and at global route the farthest port register already lies 0.460 ns from the mean. Detailed routing, extraction and the ECO's driver split follow.
     - low
     - Balance on parasitics from the global route, or take the measured gap between the two estimates off the 0.4 ns target.
     - clean ``make signoff``: the top's sign-off clocks check (port registers within 0.5 ns of the mean at every corner) and ``make top-clock``
   * - C6
     - Sources of the new allocations. The tile tree's 1.4 ns cites tile_07 run 5, which has no record in ``runs/``. The check descriptions and the integration notes still give 1.2 ns for the tile's own tree and for the top's tree to a tile pin, while ``scripts/clock_report.tcl`` now holds 1.4 and 1.3 ns, and the pending entries for both clock budgets still count their misses against 1.2 ns. A limit that verification needs is thus given twice with two values.
     - low
     - Record tile_07 run 5 or cite tile_06 run 3 alone, and give the 1.4 and 1.3 ns limits once, in the tile constraints section, with the other documents and the pending entries brought in line.
     - clean ``make signoff``: ``make tile-clock`` and ``make top-clock`` against 1.4 and 1.3 ns
   * - 14
     - The requirements give the site and status budgets as 3.9 ns, not as a share of the cycle. Scaled to 45% of 8.000 ns (3.60 ns), a ``site_data`` output passes sign-off with 8.000 - 3.60 - 0.26 = 4.14 ns after the mean clock arrival, where the chip's 3.9 ns leaves 3.84 ns, so up to 0.30 ns of miss goes unseen, and the same on ``site_ready``. The other ports, scaled from 4.35 to 4.00 ns, would be 0.35 ns kinder than release 1.3's interface.
     - medium
     - ``site_*`` and ``status_*`` stay at 3.90 ns and the other functional ports at 4.35 ns, in the specification and in the locked limits. Only the stream budget, which the requirements give as 65% of the cycle, scales to 5.20 ns.
     - sign-off's sdc and slack checks at the top with the locked limits (run clean_11)
   * - 15
     - At 8.000 ns the tile's path from ``lane_config_index[0]`` to the configuration word gates misses setup by 0.678 ns (grade_01) and carries 2.24 ns of delay cells that the tile's own run sized against an input hold budget of -0.5 ns. A smaller clock step in the top leaves that run and its padding unchanged, and a shallower tile tree frees only as much padding as it moves the capture.
     - medium
     - The tile's input hold budget is taken from the flat arrivals at the fast corner with OCV (-0.25 ns, and -0.35 ns on ``mem_read_data``; after runs clean_08 and clean_11, -0.35 ns on the configuration inputs and -0.45 ns on ``mem_read_data``), flat timing holds the tile to it, and the tile's hold is repaired again against it. Early-clocked input registers, if any, go on the lane and configuration inputs only: on ``west_in`` and ``east_in`` they would make L = 3, the wavefront offset 19 cycles, tile 3's skew buffer 57 cycles and the east distance's spare 7 cycles.
     - the tile's sign-off hold at the fast corner; ``make flat-timing``, which holds every tile input to the budgets at both corners; runs grade_01 and clean_11 (the path's delay cells before and after); flat timing of clean_13 met every budget
   * - 16
     - A register inside the window file's 15 read muxes makes a row written in cycle n reach the ports in cycle n + 2, where the requirements make it readable on every port in cycle n + 1. Any added tile stage also delays the end of the backward pass, the rise of ``s_axis_tready`` after a map and the last record (2,437 to 2,438 cycles), while the plan promised release 1.3's cycle counts.
     - high
     - The read muxes' data path stays unregistered. Their selects are known from the schedule, so they can be decoded and registered a cycle ahead, and a real stage can go into the OR tree after the ports. The drop-in promise on cycles is the 2,048-cycle ingest and the 2,600-cycle record bound, and the specification and the RTL's schedule parameters, which the testbench reads, give any new hold-off.
     - the locked testbench: its window file and boundary cases (``test=directed``, ``test=boundary``), its ``s_axis_tready`` prediction at every edge, and the workload's ``ingest_cycles`` and ``site_latency_cycles``. Release 2.0 adds no stage to the window file, so the read muxes' data path stays unregistered.
   * - 17
     - The top's group count. On a grid of about 200 um the top's regions need 9 groups in the west region, 18 in the east region, 8 in each bay and 4 in each band, 75 in all, and at least about 55 packed to the 150 um rule, where the first plan gave 40. A CI check that holds both the count and the distance rule would fail one of them on every build, and the rule held only as a straight-line distance.
     - medium
     - The count of each region follows from the rule, 150 um in a straight line between cell centres, and the specification gives it (section "Spare cells (release 2.1)"): 66 groups at the top, 3 x 2 or 4 x 2 in each bay.
     - the floorplan check in CI (``make check-floorplan``) on the tile's global and the top's detailed placement, and its failing case with a group removed (``make check-floorplan-fails``); run spare_01
   * - 18
     - A spare flop on an ungated leaf is not balanced with its neighbours. Nearly every register sits behind a gate clone whose clock pin arrives about 0.3 ns ahead of its registers, so a spare flop on a free leaf captures about 0.3 ns early. A metal fix that adds a register on the tile's ``lane_advance`` logic (+0.054 ns in release 2.0) would land near -0.25 ns, with no cell left to size.
     - medium
     - Each group holds a ``sg13g2_slgcp_1`` with GATE tied high and SCE on ``scan_en``, clocked from the same tree as its neighbours' gates, and the spare flop is clocked through it. A fix that needs an enabled register moves GATE to the enable.
     - the clock reports of both levels, which count the spare flops among the registers (run clean_14); the scan shift simulation through every chain (run clean_14)
   * - 19
     - The floorplan check was to hold every cell of a group to tied inputs, open outputs and dont_touch, while the spare flop has a driven clock, reset and scan input, drives the next flop's scan input and is left free of dont_touch for the tree builder. The check would fail every group.
     - medium
     - The spare flop and its clock gate have their own rule (D on the group's tie-low net, clock through the group's gate, reset, scan enable, on a chain, no dont_touch), and the check holds them to it.
     - the floorplan check in CI (``spare_flops``) and its failing case; run spare_01
   * - 20
     - Release 2.1 adds 384 cells to each tile and 1,056 to the top, with the flops clocked every cycle, and none of them serves the released function, while the requirements ask that every cell serve the function. The plan kept them out of the synthesized counts but gave no reason against the rule.
     - low
     - The specification names the spares as the one kind of cell that does not serve the current function, with the reason (a later fix in metal and via layers alone), and gives their count and area apart from the function's cells.
     - the specification's section "Spare cells (release 2.1)" and the floorplan check's group count
   * - 21
     - ``site_count[3]`` runs from the ingest at the west edge to ``pick_limit`` in the selector and can cross an SRAM on Metal5, with Via3 and Via4 stacks at each end. Moving ``pick_limit[3]``'s D input off that net and adding spare inputs to it makes the scratch route destroy and redraw its whole wiring, so Metal5, Via4 and Via3 change and the fix costs eight masks instead of five. A route on Metal1 to Metal3 alone cannot cross the SRAM. The same holds for ``take``, ``load`` or any touched net with a run on Metal4.
     - high
     - Every connection is made on a net whose wiring in the start database lies wholly on Metal1 to Metal3, and the scratch route is limited to Metal1 to Metal3. The ECO script lists the layers of each touched net's shapes and stops on one with Via3 or above (specification, section "Metal-only ECO 3 (release 2.2)").
     - the ``[frozen]`` check of ``sss_top_eco3`` with Via3 to TopMetal1 held, its ``nets_rerouted`` goal, and the layer-by-layer comparison of the two releases' top GDS in the hand-off
   * - 22
     - After the change the limit is never 0 after a ``take``, so the no-pick-by-limit branch (``pick_limit == 0``) can never be reached. Kept in the patched RTL so that the netlists match, it would be deliberate dead code. Its cells would enter the synthesized netlist, and a mutant that deletes it would survive every test.
     - high
     - The patch removes the branch. The metal change ties the net that carries only the limit-zero term low, and the specification lists the cell left without a function. The tie is the cell that held ``site_data[35]`` low, not a spare group's tie-low, since sign-off counted that tie cell, left with no connection, as removed (run eco3_02).
     - equivalence of ``sss_top_eco3`` against the synthesized patched RTL, and its mutants
   * - 23
     - Release 2.1 makes the spare gates, their tie cells and tie nets dont_touch. The ECO's first edit, taking a spare input off its tie net, is refused (ODB-0370), and the stage stops before routing. The spare flop's D and its clock gate's GATE are on dont_touch tie nets too.
     - medium
     - The ECO script clears dont_touch on exactly the spare cells and tie nets that it edits, and sets it again on every cell that stays spare.
     - the ECO stage in ``make signoff``, and release 2.2's spare list, which marks the used cells and holds the rest to the spare rule
   * - 24
     - The plan let a spare ``sg13g2_buf_4`` stand between the new ``adjusted`` register and ``site_data[35]`` to fix a timing miss, while only the handshake gate and hold buffers may stand between a pin and its flop. The output budget, 8.000 - 3.9 - 0.26 = 3.84 ns, does not need it.
     - medium
     - ``adjusted`` is the free spare flop nearest the ``site_data[35]`` pin, and no buffer is placed for timing. Its Q first drove the pin directly, and sign-off's electrical check then failed on the port (``port_buffers``, run eco3_01), since every switching output must have a buffer at its pin, as the flow's port buffers give every other output. The group's ``sg13g2_buf_4`` is therefore the port's buffer and the one cell between Q and pin.
     - sign-off's port budget and ``port_buffers`` item on ``site_data[35]`` in ``sss_top_eco3`` (runs eco3_01 and eco3_02), and the flat timing check
   * - 25
     - The kit's typical SRAM Liberty charges the clock 80.0 pJ in the state ``A_MEN & A_WEN`` and 68.9 pJ in ``A_MEN & A_REN``, and sign-off weighs the states by each pin's own duty, as if the pins were independent. With 512 writes and 512 reads a strip in a map of about 4,360 cycles, driving the pins another way (``A_MEN`` as ``A_WEN | A_REN``, with both low when idle) counts the access duty in twice and lowers the four SRAMs' figure by about 6 mW, 40% of the 15.6 mW needed, with the same accesses.
     - high
     - The wrapper keeps release 2.2's drive of the three pins: ``A_MEN`` on an access, ``A_WEN`` on a write and ``A_REN`` its complement. The SRAM lever is the count of accesses per map against the least count of the schedule, and its saving is counted as the accesses removed times the Liberty's energies at the typical corner (68.9 pJ a read, 80.0 pJ a write), beside sign-off's macro figure.
     - release 3.0's run record (the access counts and the energy computation)
   * - 26
     - The top counts each tile at the tile run's figure, which is tile 0's in release 2.2. Tile 0 holds the west map-edge columns (hazards with distance and score 0), constant west halos and no skew-buffer stages, so four times its figure understates the block. A lever that saves most on such strips (holding the fuel cost on cells at distance 0, stopping unused skew stages) is credited up to twice.
     - high
     - Sign-off's power check of the tile runs once for each strip on release 2.2's final tile, and the tile's bench names the strip with the highest figure from then on. The baseline is release 2.2's top figure computed again with that strip, and release 3.0 must be at most 140.0 mW and at least 10% below it. The four strips' figures of both releases are recorded.
     - release 3.0's run record (the four strip runs on release 2.2 and on release 3.0), and the locked ``power_mw`` goal of ``sss_top``
   * - 27
     - Three attempts that reach, for example, 143.2, 141.6 and 142.4 mW each end SIGNOFF OPEN on the pending goal, so no build of release 3.0 is signed off. The plan had the release go on from the best signed-off build, which is release 2.2.
     - medium
     - The missed goal stays in ``signoff/pending`` with the best figure and its cause, release 3.0 goes on from its best routed database, and the README says that it is not signed off.
     - ``signoff/pending`` and the README at release 3.0's commit, and release 3.0's run record
   * - 28
     - Cells are sized down after the clock tree with the margin chosen for global route, for example 0.2 ns. A path at +0.7 ns goes to +0.2 ns, reads about 0.6 ns worse at global route (about -0.4 ns), and the repair there sizes it up again, so the saving is undone and a slow repair round is added.
     - medium
     - After the clock tree, cells are sized down only with the global-route margin plus the slack that paths lose between the two stages, measured on the same database. Both margins are written down with their derivation.
     - release 3.0's run record (both margins, the slack histograms, and the repair's cell counts at each stage)
   * - 29
     - The mask chapter described the line buffer wholly in slots (row R in one register, rows R-1 and R-2 in the slots), which run power_02 rejected. Beat 40 followed through it lands in slot 8 at step 41, where the RTL shifts it to line position 16 by step 56 and writes it to slot 8 as row R-2 at the end of step 57.
     - medium
     - The chapter gives the kept design: rows R and R-1 in a 17-pair shift line, row R-2 in 16 one-pair slots read and written through ``last_slot``, 1,168 flops.
     - the unit mask bench (``tests/unit/mask``), and the bench on the tile
   * - 30
     - Every front end gate enable takes one more AND after the ``lane_advance`` port (two for the decoded gates), on the tile's critical class of paths. Run front misses setup there by 0.017 ns (``lane_advance`` to ``u_row_assembly/u_step_gate/u_gate_clone23/GATE``).
     - high
     - The post-route ECO repairs setup with a 0.05 ns margin after its last ``repair_design``. That closed run fin (+0.028 ns), but the gate clone split that the clock slew needs added loads to the same enable nets (run split, -0.155 ns). The front end's clock is therefore gated once, by ``u_mask/u_front_gate`` with the step counter's compare as its enable, and ``lane_advance`` keeps one AND to each unit gate's enable (runs r30 and r30b). The front end's registers then clock one gate later than the rest, which moves the tile's mean clock arrival, the reference of its port budgets, later: 1.574 ns in run r30 against 1.407 ns in run split at the slow corner.
     - the tile's sign-off setup in both modes (runs fin, split, r30 and r30b), and the flat timing check
   * - 31
     - ``last_slot`` is stale in step 0 after every map (one-hot at position 10 after a whole map, since the front end stops at step 2,202), not only after an abandoned one, and the chapter's list of step-0 decodes left it out. The slot it reads feeds only row -1, and the slot it writes is written again in steps 11 and 27 before row 0 is read in step 43.
     - low
     - The chapter lists ``last_slot`` with the step-0 decodes and says why it feeds no kept output.
     - the unit mask bench with a map after a whole map and after maps stopped in the drain (run in review, not yet a committed run)
   * - 32
     - The specification said that the drain and backward steps clocked the front end in 97.4% of the cycles for nothing. 97.4% is the share of cycles with the gates enabled. The unused part is steps 2,203 to 4,361, 49.5% of a map.
     - low
     - The section says that about half of the front end's clocking served nothing.
     - document review
