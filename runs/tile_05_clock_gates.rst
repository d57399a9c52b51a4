Tile 05: clock gates as the leaves of the tree
==============================================

The tile's tree of run tile_03 reached 1.69 ns mean and 1.85 ns maximum at the slow corner,
against the plan's 1.2 ns inside a tile. Rebuilt on this session's placement, the same settings
gave 1.79 to 1.95 ns (``scripts/clock_report.tcl`` on ``4_1_cts.odb``, func mode, placement
parasitics). The tree builder treats the 43 clock gates as sinks of the ``clk`` tree and then builds
a tree of its own under each gate, so every register sees two trees and a gate in series::

    [INFO CTS-0011]  Clock net "clk" for macros has 43 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 3 sinks.
    [INFO CTS-0010]  Clock net "u_mask/u_line_buffer/line_clock" has 1056 sinks.
    [INFO CTS-0010]  Clock net "u_mask/u_hazard/step_clock" has 487 sinks.

Diagnosis
---------

Each trial below was built from the same placement (``3_place.odb``) with the tree builder
alone, no repair, and measured by ``scripts/clock_report.tcl``. Between trials we read the clock
path of the latest register (``report_checks -format full_clock_expanded``).

======  ================================================  ==========  ==========  =======  ======
Trial   Change                                            Min (ns)    Max (ns)    Skew     Gates
======  ================================================  ==========  ==========  =======  ======
base    flow settings of tile_03                          1.788       1.952       0.164    43
g16     gates cloned, at most 16 registers a gate         1.657       1.833       0.176    241
g8      gates cloned, at most 8 registers a gate          1.608       1.863       0.255    469
e1      g8, gates clustered 8 within 100 um               1.503       1.721       0.218    469
e2      e1, buffers every 400 um                          1.482       1.671       0.188    469
e4      g8, tree to ``clk`` only (``-clk_nets clk``)      1.341       2.279       0.938    469
g1      e2 and e4, groups within 80 um                    1.094       1.464       0.370    849
g4      g1, a root buffer at the ``clk`` pin              0.873       1.574       0.701    849
g10     g1, 4 registers within 100 um                     1.088       1.423       0.335    1,064
g8-6    g1, 6 registers within 60 um                      1.189       1.425       0.237    1,132
======  ================================================  ==========  ==========  =======  ======

- Cloning alone (g16, g8) took 0.1 ns off, because the tree builder still built a two-level tree
  under every clone: ``leaf buffer -> gate -> clkbuf_0 -> clkbuf_1 -> register``.
- With the tree built to ``clk`` only (e4), the gated nets are left unbuffered and each gate drives
  its registers directly. The gate delay rose to 0.36 ns for 8 registers, but two buffer stages
  went. The maximum rose because one gate, ``u_step_gate``, drove output registers at both edges
  of the tile (0.187 pF, 1.17 ns slew). Limiting each group's half-perimeter (g1) removed that.
- A buffer beside the pin (g4) was moved by the tree builder to the root of its tree at the centre
  of the tile, so the port still drove the trunk, and the extra stage made it worse.
- Neither ``-balance_levels``, ``-sink_clustering_levels 1`` nor a branching-point buffer
  distance of 400 um changed the tree.

We chose g8-6 (``SSS_GATE_SINKS = 6``, ``SSS_GATE_SPAN = 60``): the lowest maximum and the lowest
skew. The remaining delay, read from the latest register's path, is the port's driver on the
570 um trunk from the north-edge pin to the root (0.20 ns; the port model is ``sg13g2_buf_4``),
four stages of ``sg13g2_buf_16`` (0.83 ns) and the gate (0.20 to 0.33 ns). A shorter tree needs
fewer stages than the tree builder makes, or the pin nearer the tile's centre.

The 1,089 clones add 1,089 x 30.8 um2 = 33,600 um2 of cells (about 7% of the tile's cell area).

Clock tree and repair in the flow
---------------------------------

With the new settings in the flow (``flow/common/clock_gates.tcl`` as ``PRE_CTS_TCL``), repair
after the tree met setup but left hold at -0.476 ns on the enables of the cloned score gates,
which the resizer does not repair. ``flow/common/gate_hold.tcl`` put 22 delay cells in front of
them::

    [INFO FLW-0050] 22 delay cells ahead of clock gate enables
    worst slack max -0.100
    worst slack min -0.219

Many enables of the window file's row gates miss hold by up to 0.1 ns with less than 1.0 ns of
setup slack, which the script keeps in reserve, so they were left.
