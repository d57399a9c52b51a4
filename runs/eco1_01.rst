ECO 1, run 01: the error record's cause code on release 1.1
============================================================

``make eco1 ECO1_CORES=8`` in the clone of run clean_04 (commit 608b386's scripts, release 1.1's
routed top of clean_04 as its start), then ``make signoff-eco1`` and the ECO's own checks. This is
not yet the clean ``make signoff`` that builds every level with the ECO in one run.

Change
------

ECO 1 puts the code of the broken malformed-packet rule into ``site_data[50:48]`` of the error
record (CSARDAS-SSS interface description, section "Malformed packets"). The patch
``eco/eco1_error_cause.patch`` adds two 3-bit registers, ``u_ingest/error_cause`` and
``u_output/cause``, and drives the three record bits from the second. ``make eco1`` synthesizes the
patched RTL with the top's own settings, reads that synthesis beside the routed top, and copies in
the new registers with their fan-in cones, back to registers and ports of the release that it
finds by name. Each new register takes the clock, scan enable and reset of a release register on
its own clock branch, one new register a clock net. The release cells are LOCKED while the new
cells are legalized, the touched nets are routed again, and up to three repair rounds on the
flow's extraction follow, with the top's ECO margins (0.1 ns setup, 0.15 ns hold).

The stage's log::

    [INFO FLW-0401] release: 0.021 ns setup, 0.111 ns hold (func), 0.148 ns hold (shift), 1 slew, capacitance and fanout violations
    [INFO FLW-0404] 6 new registers: ... u_ingest/error_cause[2:0] ... u_output/cause[2:0]
    [INFO FLW-0407] 58 logic cells in the cones, 26 cone inputs
    [INFO FLW-0411] 3 ports driven by new registers, tie cells removed: u_output/_150__617 u_output/_151__618 u_output/_152__619
    [INFO FLW-0418] chain lengths 328 329 329 329 329 329 329 329 before, 330 330 329 329 329 329 330 331 after
    [INFO FLW-0419] 43 release nets rerouted
    [INFO FLW-0420] before round 1: -0.184 ns setup, 0.148 ns hold (func), 0.148 ns hold (shift), 23 slew, capacitance and fanout violations
    [INFO FLW-0420] after repair: 0.189 ns setup, 0.150 ns hold (func), 0.150 ns hold (shift), 0 slew, capacitance and fanout violations
    [INFO FLW-0421] 118 cells added, 3 removed (u_output/_150__617 u_output/_151__618 u_output/_152__619), 3 resized ({u_ingest/beat_tlast$_DFF_P_} {u_output/site_valid$_DFF_PN0_} fanout11449), 1 moved ({u_ingest/beat_tlast$_DFF_P_})

The release figures on the first line are the flow's own extraction of clean_04's top, which read
0.021 ns setup and one electrical violation where sign-off read +0.102 ns and none.

Development runs
----------------

The stage was written on the routed top of a development build made before clean_04, whose tile
views were still written with the port loads. Three runs there found:

- three cause registers on one record gate output read 154.74 ps of clock slew at the typical
  corner (limit 150 ps), so each clock net now takes at most one new register;
- a tie cell that shared its name with its net stopped Yosys in sign-off's rtl, structure, equiv,
  crossings and gatesim checks, so the new tie nets are named apart;
- with every release cell dont_touch during repair, ``repair_design`` stopped with RSZ-3006 on a
  reset net, so release cells may be resized and the ``[frozen]`` table lists those that are;
- chains that grew by three flops each failed the scan shift balance, so the new flops are spread
  over several chains (four in this run: chains 0, 1, 6 and 7).

Sign-off
--------

``make signoff-eco1`` (``signoff run -j 8 signoff/sss_top_eco1.toml``) on the ECO's top::

    FAIL  frozen       5 of 6 items passed, 145 s
            fail listed: 2 frozen.except names that match no change: u_output.site_valid$_DFF_PN0_, fanout11449
    PASS  slack        42 of 42 items passed, 80 s
    PASS  electrical   19 of 19 items passed, 78 s
    PASS  drc          3 of 3 items passed, 1747 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL sss_top_eco1 (not signed off): 30 passed; failed: frozen, record; not applicable: rebuilt, faults

The ``[frozen]`` check counts a cell resized in place as unchanged, so the two resized cells that
the configuration had listed matched nothing. With only the moved cell listed (commit 54ca6f5),
``signoff run --only frozen`` on the same database gives ``PASS frozen 6 of 6 items passed``.
``record`` fails because ``runs/signoff.csv`` held no figures of the ECO's top yet. A whole run
with the mended configuration on the same database, ``signoff run -j 12 signoff/sss_top_eco1.toml
--record``, then passed and wrote those figures::

    PASS  drc          3 of 3 items passed, 1525 s
    SIGNOFF PASS sss_top_eco1: 31 passed; not applicable: rebuilt, faults, record

The first run's other checks had all passed: lock, design, bench (15 runs), structure, crossings, equivalence against the
patched RTL's netlist, placement, antennas, parasitics, slack, electrical, corners, clocks,
constraints, grid, coverage, power, gate-level simulation, macros, IR drop, LVS, routing, rtl,
mutants, DRC, levels and goals.

=====================================  ==================  ==================
Figure                                 Release 1.1         ECO 1
                                       (clean_04)          (eco1_01)
=====================================  ==================  ==================
Setup (func, slow), sign-off           +0.102 ns           +0.189 ns
Hold (func, fast), sign-off            +0.147 ns           +0.150 ns
Electrical (slew, capacitance,         pass                pass
fanout), sign-off
Cell area                              400,861 um2         402,367 um2
IR drop                                0.203%              0.210%
Power (typical)                        138.85 mW           138.87 mW
Cells added / removed / moved          n/a                 97 / 3 / 1
(sign-off's ``[frozen]`` figures)
Cells resized in place                 n/a                 3
Nets rerouted                          n/a                 313
Flat func setup / hold                 +0.102 / +0.092 ns  +0.189 / +0.092 ns
Flat shift setup / hold                +13.391 / +0.092    +13.328 / +0.092
Scan chains                            8, 2,175 to 2,176   8, 2,176 to 2,178
clk pin to ``s_axis_tready``           2.563 ns            2.522 ns
Stream port registers' insertion       1.467 ns            1.460 ns
Port registers from the mean           0.453 ns            0.448 ns
=====================================  ==================  ==================

``make eco1-checks`` passed: ``SCAN SHIFT PASS: 8 chains, 17413 flops, lengths 2176 to 2178``,
both clock reports (``clock_report: PASS``) and ``flat_timing: PASS`` on the ECO's sign-off
netlist and SPEF. The setup figure rose because the repair after the ECO also mended the flow
extraction's worst path of the release (0.021 ns on the flow's extraction). The ECO's own count
of 118 added cells includes antenna diodes, which sign-off's ``[frozen]`` figures leave out.

Pictures
--------

``runs/eco1_01_top.png`` (the routed top) and ``runs/eco1_01_ingest.png`` (around the ingest, the
ECO's cells in green), from ``make eco1-picture``, scaled down.

Not done
--------

- One clean ``make signoff`` that rebuilds every level and runs the ECO after the top has not been
  run, and ``signoff run --release`` was not run on the ECO's top. The passing sign-off above is
  of this run's database, made by ``make eco1`` in the clone of clean_04.
- The ``[frozen]`` table names the three release cells that the repair resized on clean_04's top.
  A rebuild that differs in any cell can resize others, and the table must then follow.
- ``make handoff`` does not yet write the ECO's top views (release 1.2).
- The four-state check on the patched RTL (``make eco1-xcheck``) passed on the development copy
  (``XCHECK PASS``, 4,509 cycles) and is not part of ``make eco1-checks``, so it was not run here.
