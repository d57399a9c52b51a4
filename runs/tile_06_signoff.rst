Tile 06: sign-off runs after the new tree, the write decode and the ECO
=======================================================================

Three sign-off runs of the tile, each on a routed and streamed database, each
``signoff run -j 4 signoff/sss_tile.toml``.

Run 1: the new tree
-------------------

The tile of ``tile_05_clock_gates`` (gates as the tree's leaves, delay cells on gate enables
after the tree), routed with 0 router violations and written to GDS. Extracted timing from the
flow: setup +0.104 ns, hold -0.295 ns, tree 1.12 to 1.33 ns (``make tile-clock``).

::

    PASS  design, size, structure, equiv, placement, antenna, crossings, rtl, parasitics,
          corners, lvs, routing, bench, grid, clocks, constrained, exceptions, sdc, coverage,
          power, ir, drc, mutants
    FAIL  electrical   19 of 20 items passed   (only the pending row, nothing fails under it)
    FAIL  slack        38 of 42 items passed
    OPEN  gatesim      0 of 22 items passed

- electrical: the cloned gates drive at most 6 registers each, so the three clock buffers with 16
  loads of run tile_04 are gone. The pending row was removed.
- slack: hold at the fast corner -0.322 ns on 227 endpoints, 182 of them the enables of the window
  file's row gates, all from ``lane_advance``::

      fail hold/func/fast_1p32V_m40C: -0.32151 ns (at least 0), lane_advance to
      u_mask/u_window_file/row[13].u_row_gate/u_gate/GATE; 227 of 8488 endpoints miss

  The enable was ``lane_advance & (write_offset == 16 n) & (write_slot == slot)``, and synthesis
  merged ``lane_advance`` into the first level of the decode. The same path was then both the
  longest (3.5 ns input budget and 3.8 ns of logic through ``nor4_1``, ``nand3_1`` and
  ``nor2_2``) and the shortest, and ``flow/common/gate_hold.tcl`` found less than 0.9 ns of setup
  slack for a delay cell at every point on it. The window file now registers the slot to be
  written a step ahead, so the enable is ``lane_advance & write_rows[slot]``
  (``doc/tile_mask.rst``). The bench, the four-state check and the mutant runs pass on the new RTL.
- gatesim: the all-ones start also fills the bench's own variables. The first record was judged at
  edge 2, one edge before the reset reaches the record register, and the bench now starts judging
  at the third edge of the first reset. ``signoff run --only gatesim`` on the same netlists then
  passed every item.

Run 2: the new write decode
---------------------------

The tile rebuilt from synthesis (``build/orfs_r2``). Only 104 endpoints missed hold, by
-0.212 ns at worst, most of them gate enables whose short paths routing had made faster
(``u_forward/u_east_gate``, ``u_mask/u_line_buffer/u_line_gate``, ``u_row_store/u_shift_gate``).
Setup missed by 0.009 ns at one gate enable. Everything else held as in run 1, including DRC.

The ECO
-------

The hold misses of run 2 appear only after routing, so they are repaired on the routed database
by ``flow/common/eco_hold.tcl`` (``POST_DETAIL_ROUTE_TCL``): hold repair in func mode with
global-route parasitics, ``gate_hold.tcl`` for the gate enables, a setup repair pass, and an
incremental route of the changed nets with antenna repair. On the run 2 database the first ECO
took hold from -0.204 to -0.131 ns (11 hold buffers). The last five misses, at
``u_forward/u_east_gate``, had no room for a delay cell because a ``nor3_1`` drove the five
gate clones' enables in 1.56 ns. ``gate_hold.tcl`` now sizes up such a driver and tries again, and
chooses among three delay cells by the setup slack at the insertion point.

Run 3
-----

The tile rebuilt from a clean work area with every change above (``build/orfs_clean``). The ECO
left setup at +0.040 ns and hold at +0.056 ns on global-route parasitics.

Run 3 gave ``SIGNOFF OPEN``: 26 checks pass (DRC, LVS, antennas, IR drop 0.094%, power,
equivalence, gate-level runs, mutants, coverage, electrical, clocks among them), and hold stays
open at -0.093 ns on 87 gate enables (``build/signoff/sss_tile``, recorded in ``runs/signoff.csv``).
The ECO had repaired hold to 0.05 ns on global-route parasitics, which sign-off's extraction does
not match. The top's sign-off run uses this tile.

Run 4: a wider ECO margin
-------------------------

The ECO of run 3's routed database again, with hold repaired to 0.18 ns
(``SSS_ECO_HOLD_MARGIN``): 44 hold buffers and 27 delay cells, 15,000 um2 more cells. Sign-off
(``build/signoff/sss_tile_eco2``, the finishing step run without its GDS, so DRC and LVS did not
run)::

    fail setup/func/slow_1p08V_125C: -0.047784 ns, lane_data[41] to u_config/aim_col[1]$_DFF_P_/D;
         1 of 8533 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.01184 ns, lane_advance to first_step$_DFFE_PN0P_/D;
         1 of 8533 endpoints miss

Hold went from 87 endpoints to one, and one setup path lost 0.07 ns. The committed flow carries
this margin, so ``make signoff`` builds the run 4 tile; the top's sign-off run ``top_04`` used
the tile of run 3, whose views and GDS were the ones in place.
