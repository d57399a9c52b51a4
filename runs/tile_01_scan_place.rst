Tile 01: scan flops in the core size, placement
===============================================

The tile was synthesized, scan-swapped, stitched and placed at full size with the scan hooks in
``flow/sss_tile/config.mk`` (run ``tile_01_scan_place``, 4 threads).

Cause and fix
-------------

The earlier placement sized the core from the netlist before the scan swap, so the 3,677 flops
grew by 14.5 um2 each after the core was fixed and the placed tile stood at 59% instead of 52%.
``flow/sss_tile/floorplan.tcl`` now counts each flop at the size of its scan twin when
``SSS_SCAN_LEVEL`` is set. The same run drops ``lane_first`` from the pin script and the SDC,
since the RTL no longer has that port.

::

    Tile logic area 417776 um2, core 710.40 x 1134.00 um, die 720.00 x 1144.08 um, utilization 51.9%
    scan_replace: 3678 flops swapped to scan flops, 43 clock gates on scan_en
    scan_stitch: chain 0 holds 1839 + 0 own flops
    scan_stitch: chain 1 holds 1839 + 0 own flops
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 126 hold buffers.

Figures
-------

=====================================  ========================  ========================
Figure                                 previous run              tile_01_scan_place
=====================================  ========================  ========================
core                                   662.40 x 1065.96 um       710.40 x 1134.00 um
aspect                                 1.61                      1.60
utilization at the floorplan (scan)    59%                       51.9%
cell area after placement and repair   416,198 um2               444,074 um2 (55%)
setup WNS / TNS, slow                  -0.053 / -0.103 ns        -0.008 / -0.008 ns
hold WNS, fast (ideal clocks)          -0.611 ns                 -0.003 ns
=====================================  ========================  ========================

The previous run was placed without scan. Its utilization with scan (59%, 416,198 um2) is the
estimate from adding the scan twins to that core.

The worst setup endpoints at placement are the enables of clock gates in ``u_backward``, reached
from ``lane_advance`` after its 3.5 ns input budget (6 cell levels). The rest of the top of the
list are reset-bypass paths from ``test_mode`` into ``RESET_B``, which carry hold buffers for the
-1.0 ns minimum input delay. The window file does not show among the 40 worst endpoints.

Unchecked
---------

The placed check (``placed_check.tcl``) passed. ``scripts/check_floorplan.tcl`` was not run: it
still fails on any scan flop, so ``make check-floorplan`` and CI need that rule replaced by a
chain check.
