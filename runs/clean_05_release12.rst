Clean 05: release 1.2
=====================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 TOP_CORES=8`` in a fresh clone of commit
959d19a with an empty build folder, one pass, nothing changed in the clone while it ran. The clone
sat beside the lock folder, so ``lock`` was compared at every level. It took 168 minutes end to
end (06:04 to 08:52) and exited with 0: the tile to GDS and its views, the tile's sign-off beside
the top's flow, the top's sign-off, the project's checks, ECO 1 on the top just built
(``make eco1``), the ECO's sign-off (``make signoff-eco1``), the ECO's own checks
(``make eco1-checks``) and the views of both releases (``make handoff``). ``signoff run
--release`` on the tile ran beside the top's flow, and on the ECO's top after the run.

959d19a differs from clean_04's 7c39858 by ECO 1 (the patch, its stage, its sign-off
configuration and checks, and the docs) and by the hand-off of release 1.2. Nothing that builds
release 1.1 changed, and the run gave release 1.1 again: every sign-off figure of the tile and of
the top equals clean_04's, and the final netlists of the top and of the ECO's top are the same
files byte for byte as those of clean_04 and eco1_01 (sha256). The GDS files differ from
clean_04's in the record dates alone (record *Clean 05: GDS against clean_04*).

Sign-off
--------

The plain runs, from the run's log::

    SIGNOFF PASS sss_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS sss_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS sss_top_eco1: 31 passed; not applicable: rebuilt, faults, record

and with ``--release`` on the same databases (``signoff run -j 4 signoff/sss_tile.toml --release``
and ``signoff run -j 6 signoff/sss_top_eco1.toml --release``, each with its own output folder)::

    SIGNOFF PASS sss_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS sss_top_eco1: 32 passed; not applicable: rebuilt, faults

``record`` is not applicable in the plain runs because they wrote ``runs/signoff.csv``. Their
figures equal the rows already there (clean_04 and eco1_01), so the file did not change.
``signoff run --release`` was not run on release 1.1's top in this run; clean_04's passed.

ECO 1
-----

The stage's log (``eco1_physical.log``) is the same as eco1_01's, line for line in its figures::

    [INFO FLW-0401] release: 0.021 ns setup, 0.111 ns hold (func), 0.148 ns hold (shift), 1 slew, capacitance and fanout violations
    [INFO FLW-0418] chain lengths 328 329 329 329 329 329 329 329 before, 330 330 329 329 329 329 330 331 after
    [INFO FLW-0419] 43 release nets rerouted
    [INFO FLW-0420] before round 1: -0.184 ns setup, 0.148 ns hold (func), 0.148 ns hold (shift), 23 slew, capacitance and fanout violations
    [INFO FLW-0420] before round 2: -0.106 ns setup, 0.150 ns hold (func), 0.150 ns hold (shift), 0 slew, capacitance and fanout violations
    [INFO FLW-0420] before round 3: 0.189 ns setup, 0.150 ns hold (func), 0.150 ns hold (shift), 0 slew, capacitance and fanout violations
    [INFO FLW-0421] 118 cells added, 3 removed (u_output/_150__617 u_output/_151__618 u_output/_152__619), 3 resized ({u_ingest/beat_tlast$_DFF_P_} {u_output/site_valid$_DFF_PN0_} fanout11449), 1 moved ({u_ingest/beat_tlast$_DFF_P_})
    [INFO FLW-0422] setup 0.021 -> 0.189 ns, hold (func) 0.111 -> 0.150 ns, hold (shift) 0.148 -> 0.150 ns, electrical violations 1 -> 0

The first line is the flow's own extraction of release 1.1's top, which reads 0.021 ns setup and
one electrical violation where sign-off reads +0.102 ns and none. The stage's count of 118 added
cells includes antenna diodes, which sign-off's ``[frozen]`` figures leave out.

=====================================  ==================  ==================
Figure                                 Release 1.1         Release 1.2
                                       (clean_05 top)      (clean_05 ECO)
=====================================  ==================  ==================
Setup (func, slow), sign-off           +0.102 ns           +0.189 ns
Hold (func, fast), sign-off            +0.147 ns           +0.150 ns
Electrical (slew, capacitance,         pass, 19 of 19      pass, 19 of 19
fanout), sign-off
Cells at synthesis                     17,850              17,887
Placed cells                           26,332              26,447
Cell area                              400,861 um2         402,367 um2
IR drop                                0.203%              0.210%
Power (typical)                        138.85 mW           138.87 mW
Cells added / removed / moved          n/a                 97 / 3 / 1
(sign-off's ``[frozen]`` figures)
Cells resized in place                 n/a                 3 (stage's count)
Nets rerouted (sign-off)               n/a                 313
Flat func setup / hold                 +0.102 / +0.092 ns  +0.189 / +0.092 ns
Flat shift setup / hold                +13.391 / +0.092    +13.328 / +0.092
Scan chains                            8, 2,175 to 2,176   8, 2,176 to 2,178
clk pin to ``s_axis_tready``           2.563 ns            2.522 ns
Stream port registers' insertion       1.467 ns            1.460 ns
Port registers from the mean           0.453 ns            0.448 ns
=====================================  ==================  ==================

``[frozen]`` passed 6 of 6, with its notes ``placement: frozen.except allows 4 changes`` and
``clock_tree: frozen.except allows 6 changes``. The ECO's goals (cells added, removed and moved,
nets rerouted, bounded from the patch's cone) passed 7 of 7.

Own checks
----------

Release 1.1 (``make checks``): ``XCHECK PASS`` (4,509 cycles, 4 records), ``window_share: PASS``,
``SCAN SHIFT PASS: 2 chains, 3694 flops, lengths 1847 to 1847`` and ``8 chains, 17407 flops,
lengths 2175 to 2176``, both clock reports ``PASS``, ``flat_timing: PASS`` (func +0.102 / +0.092
ns, shift +13.391 / +0.092 ns).

ECO 1 (``make eco1-checks``): ``XCHECK PASS`` on the patched RTL (4,509 cycles, 4 records),
``SCAN SHIFT PASS: 8 chains, 17413 flops, lengths 2176 to 2178``, both clock reports ``PASS``
(top tree to the tile pins 0.623 to 1.144 ns, tile tree 1.330 ns, tile registers up to 2.474 ns),
``flat_timing: PASS`` on the ECO's sign-off netlist and SPEF (func +0.189 / +0.092 ns, shift
+13.328 / +0.092 ns).

Hand-off
--------

``make handoff`` wrote ``build/handoff`` (release 1.1) and ``build/handoff-1.2`` (release 1.2) and
read both back: ``read_views``, ``read_sdc`` (func and shift) and ``read_gds`` PASS for both levels
of each release. View accuracy, clock-to-output against the netlist and SPEF:

========  ========  ======  ==================  ==================  =================  =================
Release   Level     Corner  Clock to output,    Clock to output,    Input setup,       Input hold,
                            latest              earliest            most optimistic    most optimistic
========  ========  ======  ==================  ==================  =================  =================
1.1       sss_tile  slow    -0.002 ns           -0.002 ns           +0.272 ns          -0.422 ns
1.1       sss_tile  fast    -0.002 ns           -0.002 ns           +0.103 ns          -0.158 ns
1.1       sss_top   slow    +0.007 ns           +0.006 ns           +0.191 ns          -0.090 ns
1.1       sss_top   fast    -0.003 ns           +0.002 ns           +0.062 ns          -0.043 ns
1.2       sss_top   slow    +0.007 ns           +0.006 ns           +0.191 ns          -0.090 ns
1.2       sss_top   fast    +0.003 ns           +0.002 ns           +0.062 ns          -0.043 ns
========  ========  ======  ==================  ==================  =================  =================

The input columns leave out ``rst_n``, ``scan_en`` and ``test_mode``, as in clean_04. Release 1.2
has 51 timed outputs against release 1.1's 48: ``site_data[50:48]`` are now driven by the
``cause`` register and no longer tied. The tile of release 1.2 is release 1.1's, and its view
accuracy was judged once, in release 1.1.

After the run, commit 5afbad3 made the two hand-off recipes one macro. ``make handoff`` at that
commit, on this run's build in its clone, wrote every hand-off file of both releases and both view
accuracy summaries byte for byte as the run had (sha256), and ``make handoff-check-fails`` and
``make view-accuracy-fails`` still failed on their broken inputs as they must.

Pictures
--------

``runs/clean_05_eco1_top.png`` (the routed top of release 1.2), ``runs/clean_05_eco1_ingest.png``
and ``runs/clean_05_eco1_output.png`` (around the ingest and the record output, the ECO's cells in
green), from ``make eco1-picture`` on this run's database, scaled down. The pictures of the tile
and of release 1.1's top are clean_04's.

Not checked
-----------

- The ``[frozen]`` except list names ``u_ingest.beat_tlast$_DFF_P_``, the release register that
  the repair resized and the placer moved in this run and in eco1_01. A build at another thread
  count, or any change to release 1.1's flow, can move another cell, and the list must then
  follow.
- The input setup and hold arcs of the views carry no OCV (integration notes, section Hand-off
  views); the clock-to-output arcs are judged, the input arcs only reported.
- The GDS of the ECO's top was checked by sign-off (DRC, LVS, antennas) but not compared with
  eco1_01's.
- The top's antenna check reads no ANTENNAGATEAREA for the tile's inputs (sign-off's note), as in
  release 1.1.
