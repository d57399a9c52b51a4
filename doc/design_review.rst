Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it. A second review of the plan added two cases (R1 and R2). Each row gives the failing case, its severity, the fix in the specification, and the testbench run or flow run that covers it. Run names are those of the top-level testbench (``tb/sss_tb.sv``) and of the records in ``runs/``.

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
     - bench run ``test=workload``: the last record leaves 2,436 cycles after the map's last beat, against 2,600 (sign-off runs tile_06 run 3 and top_04)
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
     - the project's clock report on the final top (``make top-clock``, figure ``tready_clock_to_port_ns``). Open: 3.070 ns in top_04, because the ECO's hold repair put a 0.92 ns delay cell between the register and the pin (2.421 ns in top_03g, before that ECO)
   * - 9
     - A scan chain ending inside tile 0 misses the scan_out budget by about 1.4 ns.
     - high
     - Every chain ends on a top register beside the scan_out pins.
     - sign-off timing in func mode at the slow corner (top_04): every output meets its budget, the worst being ``s_axis_tready`` at +1.369 ns, so ``scan_out`` does too; the scan shift simulation passes on the final top (``make scan-shift``, 8 chains of 2,173 flops, top_04)
   * - 10
     - A west-edge clock root puts the east site registers 1.5 ns after the stream registers.
     - high
     - clk enters at the middle of the south edge and the top's registers form one balanced tree.
     - sign-off clocks check (top_04): port registers within 0.416 ns of the mean at the slow corner; the project's clock report (``make top-clock``, top_04): registers 1.29 to 2.00 ns. Open: the stream port registers arrive at 1.741 ns against 1.5 ns
   * - 11
     - A top register at 1.5 ns launching into a tile register at 3.6 ns misses hold at the fast corner.
     - medium
     - The top tree reaches a tile's clk pin within 1.2 ns and the tile's tree stays within 1.2 ns; the tile's minimum input delays budget the step.
     - tile constraints (``constraints/``); flat timing of both final netlists (``make flat-timing``, tile_06 run 3 and top_04): no hold miss from a top register into a tile at the fast corner in either mode. Open: the top tree reaches tile 0's clk pin at 1.245 ns against 1.2 ns (``make top-clock``, top_04), and flat func hold misses by 0.016 ns on five SRAM write data paths of tile 2
   * - 12
     - With no logic allowed between pin and flop, a registered site_ready cannot drive a correct valid/ready port.
     - medium
     - Only the handshake gate and hold buffers stand between a pin and its flop.
     - bench runs ``test=backpressure``, ``test=random_a`` and ``test=random_b`` (random site_ready and TVALID gaps); sign-off hold at the fast corner (top_04): met in func mode (+0.053 ns), open in shift mode (-0.230 ns at the tiles' score outputs)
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
