Tile 02: clock tree and repair after it
=======================================

The tree was built on the placed database of ``tile_01_scan_place`` three times. Repair waits for
``flow/common/cts_repair.tcl`` (``SKIP_CTS_REPAIR_TIMING = 1``), which sets
``::clock_tree_built``, reads ``constraints/sss_tile.sdc`` again so that the port budgets count
from the built tree, repairs setup and hold with a hold margin of 0.05 ns, and legalizes.

Insertion delay
---------------

The clock gates are sinks of the tree on ``clk``, and each gated net gets a tree of its own, so a
register sees an H-tree, a gate and a second H-tree. With a buffer every 100 um that made 13 to 15
stages of ``sg13g2_buf_16`` (66 of them delay buffers for balance)::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 50.0 um.
    [INFO CTS-0021]  Distance between buffers: 2 units (100 um).
    [INFO CTS-0037] Total number of delay buffers: 66

A buffer distance of 200 um and a cluster diameter of 100 um (``flow/common/common.mk``) took out
three stages and 18 delay buffers. The tree still misses the tile's budget of 1.2 ns at the slow
corner by about 0.6 ns.

Hold on the scan enables
------------------------

After the second tree, hold repair stopped at -0.601 ns on ``scan_en`` to ``SCE`` paths. The flow
reads the SDC with no mode, so ``scan_en`` carried the func input budget of 3.5 ns, and the setup
slack of its fanout (-0.020 ns on ``u_mask/u_line_buffer/line[171]/SCE``) left repair no room for
hold buffers. Sign-off holds ``scan_en`` and ``test_mode`` constant in func and times them only in
shift, with 20 ns to spare, so the flow mode now gives those two ports the whole cycle
(input delay 0 for setup, -1.0 ns for hold kept). The third tree repaired every ``SCE`` endpoint.

Figures
-------

Placement parasitics, propagated clocks, 4 threads.

=====================================  ===========  ===========  ===========
Figure                                 cts 100 um   cts 200 um   cts 200 um,
                                                                 flow budget
=====================================  ===========  ===========  ===========
clock arrival, slow (min/mean/max)     1.95/2.09/   1.64/1.78/   1.64/1.78/
                                       2.15 ns      1.93 ns      1.93 ns
clock arrival, fast (min/mean/max)     0.93/0.99/   0.79/0.87/   0.79/0.87/
                                       1.04 ns      0.93 ns      0.93 ns
setup WNS / TNS, slow                  -0.167 /     -0.040 /     -0.048 /
                                       -0.448 ns    -0.356 ns    -0.330 ns
hold WNS, fast                         -0.476 ns    -0.601 ns    -0.479 ns
cell area (utilization)                482,986 um2  475,199 um2  475,199 um2
                                       (60%)        (59%)        (59%)
=====================================  ===========  ===========  ===========

Open
----

- The tree's insertion delay (1.78 ns mean at slow) is over the tile's 1.2 ns. Cutting it needs the
  clock gates placed beside their registers and a shallower tree above them, or fewer gates on the
  widely spread enables (``u_mask/u_line_buffer/line_clock`` holds 1,056 flops).
- Hold stays negative on the enables of two clock gates (``u_score/u_step_gate`` -0.479 ns,
  ``u_mask/u_window_file/u_step_gate`` -0.375 ns, from ``lane_advance``) and on five
  ``mem_read_data`` paths into ``u_backward/forward_pair`` (-0.19 ns). The gates sit about 0.45 ns
  ahead of the registers' mean in the tree, so the -1.0 ns minimum input delay is 1.45 ns early at
  the gate.
- The worst setup paths run from ``rst_n`` through the hold buffers of the reset register into
  ``RESET_B`` (-0.048 ns).
