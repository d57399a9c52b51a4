Tile 04: first whole sign-off run
=================================

``signoff run -j 6 signoff/sss_tile.toml --out build/so/tile_full`` on the routed tile of
``tile_03_route`` (commit 7df29a6). The run had not reached DRC when this record was written, so
no verdict line exists. The checks that had reported::

    PASS  lock, design, size, structure, equiv, antenna, crossings, parasitics, corners, grid,
          placement, exceptions, constrained, clocks, sdc, lvs, routing, bench, coverage, rtl,
          power, ir
    FAIL  electrical   13 of 19 items passed
    FAIL  slack        38 of 42 items passed
    FAIL  gatesim      0 of 22 items passed
    FAIL  mutants      1 of 2 items passed

- slack: hold at the fast corner, -0.564 ns on 53 of 7,399 endpoints, worst ``lane_advance`` to the
  enable of ``u_score/u_step_gate``. The resizer does not buffer clock gate enables.
- electrical: three clock buffers drive 16 sinks (``clkbuf_0_u_config/word1_clk`` and ``word2_clk``).
- gatesim: from an all-ones start the bench took a record at edge 2, before the reset had reached the
  record register. The bench was corrected afterwards and not run again at gate level.
- mutants: 24 of 30 in the tile's own draw (bar 85%).

Not seen: drc, and the verdict. Every failing item stands in ``signoff/pending``.
