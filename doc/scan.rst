Scan
====

CSARDAS-SSS has full scan. Every register of both levels is a scan flop of the kit, and every clock gate is ``sg13g2_slgcp_1`` with its test enable on ``scan_en``, so a shift clocks every flop. The RTL declares the scan ports at both levels and ties ``scan_out`` low. The flow swaps the flops and stitches the chains. We keep one clock, ``clk``, and every flop takes its rising edge, directly or through a clock gate. No lockup latch is needed, and the stitch script stops the flow if a flop's clock passes through any cell other than a buffer or a clock gate.

Modes
-----

=========  =========  ===========  =======  ===========
Mode       scan_en    test_mode    rst_n    clk period
=========  =========  ===========  =======  ===========
func       0          0            any      8.000 ns
shift      1          1            1        40 ns
=========  =========  ===========  =======  ===========

In test mode the second reset register is bypassed, so ``rst_n`` drives the reset trees of the top and the tiles directly and a 0 shifted through a reset register never clears a chain. The SRAM wrappers hold their macros disabled while ``scan_en`` is high.

Cells
-----

=====================  =====================
Register               Scan flop
=====================  =====================
``sg13g2_dfrbpq_1``    ``sg13g2_sdfrbpq_1``
``sg13g2_dfrbpq_2``    ``sg13g2_sdfrbpq_2``
``sg13g2_dfrbp_1``     ``sg13g2_sdfrbp_1``
``sg13g2_dfrbp_2``     ``sg13g2_sdfrbp_2``
=====================  =====================

Synthesis gives only ``sg13g2_dfrbpq_1`` at present. A flop without a reset keeps its tie cell on ``RESET_B``.

The swap takes a flop from 49.0 to 63.5 um2. The tile floorplan sizes its core from the netlist before the swap, so its 3,677 flops add about 53,300 um2 and the placed utilization is 59% rather than 52% (416,198 um2 of cells in a core of 703,588 um2).

Chains
------

===========  ======  ===================  ===============================================
Level        Chains  Ports                Length
===========  ======  ===================  ===============================================
sss_tile     2       scan_in[1:0],        1,839 and 1,838 (3,677 flops)
                     scan_out[1:0]
sss_top      8       scan_in[7:0],        1 + about 322 top flops, one tile chain,
                     scan_out[7:0]        4 top flops (2,165 each, 17,320 flops in all)
===========  ======  ===================  ===============================================

Top chain ``2t + c`` passes through chain ``c`` of tile ``t``. Tile chains differ by at most one flop, top chains by at most two.

Order
-----

Chains are stitched by location, from a placement of the cells. A chain never ends on a register of ``u_reset``, because sign-off may take that register as the first stage of a synchronizer. Such a register is moved one place up its chain.

In a tile:

- The flops are split at the median x. The west half forms chain 0 and the east half chain 1.
- Each half is cut into columns of equal count, about ``sqrt(n * width / height)`` of them. The columns run in alternate directions and advance towards the chain's ``scan_out`` pin, and the last one runs towards it.

At the top:

- Tail. The 32 flops nearest the ``scan_out`` pins (south edge, middle) are dealt out four to a chain in the order of the pins along the edge. Each tail ends on the flop nearest its own pin. This keeps ``scan_out`` on a top register beside its pin in functional mode, as the design review requires.
- Head. Of the rest, the 8 flops nearest the ``scan_in`` pins start the chains, again in pin order.
- Body. The remaining flops are sorted by x and cut into 8 slabs of equal count. Chain ``k`` takes slab ``k`` from the west, so the two chains of tile ``t`` take the slabs around it. A slab runs in rows, which advance towards the tile's ``scan_in[c]`` pin. Rows keep the chain to the bands and channels, since no top-level wire crosses a tile.

Flow
----

``flow/common/scan_replace.tcl`` runs as ``POST_FLOORPLAN_TCL``. It rebuilds each flop as its scan twin under the same name with the same connections, joins ``SCE`` to ``scan_en`` and stops on any register without a scan twin or any clock gate whose ``SCE`` is not ``scan_en``. It must run before the power grid, because instances created once the grid exists crash OpenROAD on this kit.

``flow/common/scan_stitch.tcl`` runs as ``POST_GLOBAL_PLACE_SKIP_IO_TCL`` with ``SSS_SCAN_LEVEL`` set to ``tile`` or ``top``. Both levels place every pin in the floorplan, so ORFS skips its placement without IOs. The script then places the cells for wirelength alone, stitches the chains and writes ``scan_chains.txt`` into the level's reports. Every ``scan_out`` is driven from its last flop through a buffer, and the tie cells that the RTL left are removed. The timing-driven placement that follows starts again from the centre with the chains in the netlist.

Lines for a level's ``config.mk``:

::

    # SCAN
    export SSS_SCAN_LEVEL = tile
    export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
    export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl

Sign-off compares the netlist with the RTL with ``scan_en`` held at 0 (``[[inserted]]`` in each level's sign-off configuration). The shift mode's timing is signed off as its own mode.

Shift simulation
----------------

``scripts/scan_shift/run.sh`` simulates a placed or final netlist in Verilator with the kit's cell models, and with the kit's model of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` at the top. Verilator ignores the timing checks that drive the models' ``delayed_`` nets, so the script makes a copy of the models under ``build/scan_shift/`` with those nets replaced by the pins themselves.

The testbench (``scripts/scan_shift/scan_shift_tb.sv``) holds ``test_mode``, ``scan_en`` and ``rst_n`` at 1 and clocks at 40 ns from a random start state. It sends random bits into every chain for as many cycles as the netlist has flops, plus 512, and records ``scan_out``. A chain's length is the delay at which ``scan_out`` repeats ``scan_in`` on every compared bit, with at least 256 bits compared. The run fails when:

- a chain has no such length (a broken chain);
- the lengths do not add up to the scan flops of the netlist, counted from its text, with four tiles at the top (a short chain, or a flop off every chain);
- the netlist holds a register that is not a scan flop;
- the lengths spread by more than 1 in a tile or 2 at the top.

::

    scripts/scan_shift/run.sh tile build/orfs/results/ihp-sg13g2/sss_tile/base/6_final.odb
    scripts/scan_shift/run.sh top  TOP/6_final.odb TILE/6_final.odb
    scripts/scan_shift/run.sh --cut tests/cases/scan_cut_link.txt tile TILE/6_final.odb

A netlist may be a Verilog file or a database, from which the script writes the Verilog. ``--cut FILE`` ties low the pins that the file names (one instance and pin a line) before the run. ``tests/cases/scan_cut_link.txt`` cuts the link into ``u_config/aim_col[3]``, which must fail. The tile takes about 5 minutes to build and 2 seconds to run, the top about 11 minutes and 50 seconds.

Results
-------

The shift simulation passes on the routed netlists of both levels (``make scan-shift``, on ``6_final`` of each level):

=======================================  ==============  ==========================================
Netlist                                  Run             Result
=======================================  ==============  ==========================================
tile, routed                             tile_06 run 3   pass, 2 chains of 1,847 flops (3,694)
top, routed, with the routed tile        top_04          pass, 8 chains of 2,173 flops (17,384)
=======================================  ==============  ==========================================

Every flop of the netlists is on a chain, and every chain has the same length. These are the results given in CSARDAS-SSS project checks, section "Results on the block", and they cover the scan case of the design review. These runs came before release 1.1, whose top chains hold 2,175 to 2,176 flops (clean_04). The cause code of release 1.2 adds six flops to the top (2,176 to 2,178 a chain in releases 1.2 and 1.3), and release 2.0's netlists are checked in the same way by its release run: in clean_13 the tile had 2 chains of 1,847 flops and the top 8 chains of 2,176 to 2,177. Release 2.1 adds a spare flop to every spare group, which scan stitching takes by location like every other flop: 24 in the tile and 66 in the top's own logic. In its release runs the tile has 2 chains of 1,859 flops (3,718) and the top 8 chains of 2,196 to 2,197 (17,575, tiles included).

Before the final netlists were built, the tile was run at stitching (3_1) and after placement (3_3), and the top's stitched and placed netlists with the placed tile. Those runs passed with chains of 1,839 and 1,838 flops in the tile and 2,165 at the top, and the tile with ``scan_cut_link.txt`` failed on its broken chain 1, as it must. After the top's timing-driven placement, the last flop of each chain lay 78 to 219 um from its ``scan_out`` pin. In the placed tile the links average 28 um from flop to flop.
