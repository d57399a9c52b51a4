Run eco3_01: the first route of ECO 3
======================================

ECO 3 (release 2.2) was mapped by ``eco/eco3_mapping.txt`` onto spare groups ``spare_44`` (the
bay beside the selector's fields register) and ``spare_17`` (the east region, nearest free spare
flop to the ``site_data[35]`` pin), on clean_15's final top database (release 2.1, commit f1e8187),
with ``eco/eco3_physical.tcl`` at 8 threads in a work area of its own. The patched copy was
synthesized at 8 threads. The commit was 506e528 with the ECO files not yet committed; the mapping
of the route that completed is the one of commit 7054a1f.

Touched nets
------------

Every release net that gains or loses a pin lies on Metal1 to Metal3 in the start database, so the
stage went on (FLW-0307 stops it otherwise):

.. code-block:: text

   [INFO FLW-0306] touched net spare_44_lo: 25 pins, layers Metal1, Metal1-Metal2, Metal2, Metal2-Metal3, Metal3
   [INFO FLW-0306] touched net site_count\[0\]: 4 pins, layers Metal1, Metal1-Metal2, Metal2, Metal2-Metal3, Metal3
   [INFO FLW-0306] touched net site_count\[3\]: 5 pins, layers Metal1, Metal1-Metal2, Metal2, Metal2-Metal3, Metal3
   [INFO FLW-0306] touched net net13207: 9 pins, layers Metal1, Metal1-Metal2, Metal2, Metal2-Metal3, Metal3
   [INFO FLW-0306] touched net selector_accept: 9 pins, layers Metal1, Metal1-Metal2, Metal2, Metal2-Metal3, Metal3
   [INFO FLW-0306] touched net net12775: 9 pins, layers Metal1, Metal1-Metal2, Metal2, Metal2-Metal3, Metal3
   [INFO FLW-0306] touched net spare_17_flop_scan_q: 2 pins, layers Metal1, Metal1-Metal2, Metal2
   [INFO FLW-0306] touched net u_selector/_0432_: 2 pins, layers Metal1, Metal1-Metal2, Metal2
   [INFO FLW-0308] 15 touched nets on Metal1 to Metal3, 11 new nets: eco3_count_01_zero eco3_count_2_zero ...
   [INFO FLW-0311] 26743 nets held as special wiring during the route

(eight of the fifteen lines are shown; the others, ``site_count[1]``, ``site_count[2]``, the tie
nets of both groups, ``spare_44_flop_scan_q`` and ``site_data[35]``, are on the same layers).

Three tries
-----------

- The router stopped before routing on a held net's old guide:
  ``[ERROR DRT-0155] Guide in net beat_data\[101\] uses layer Metal4 (8) that is outside the allowed
  routing range [Metal2 (4), Metal3 (6)]``. The script now clears every net's guides first.
- The second try routed for 14.5 minutes, one search-and-repair worker alone taking 10.5, and ended
  with two shorts between the new net ``eco3_pick_adjusted_next`` and the clock net
  ``clknet_4_14__leaf_clock_region_c2s_clk`` on Metal2 at (1401.02, 240.52). That Metal2 wire runs
  over the output pin of ``spare_44_xor2``, and ``spare_44_nor2_a``'s output lies under it too.
  Writing the router's pin access points over the release's then crashed the router
  (``Signal 11``, ``odb::dbITerm::setAccessPoint`` in ``drt::io::Writer::updateDbAccessPoints``).
  The mapping then left those two gates spare and built the same function from ``nor2_b``,
  ``inv_b``, ``nand2_a``, ``inv_a``, ``mux2``, ``nand2_b`` (as an inverter), ``o21ai`` and
  ``a21oi``, whose outputs are clear of held wires, and the script drops the release's access
  points before the route.
- The third try routed in 6 minutes 48 seconds, whole stage:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 5368 um.
   Total wire length on LAYER Metal2 = 1509 um.
   Total wire length on LAYER Metal3 = 3859 um.
   Total number of vias = 321.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0314] 24 nets routed, 26743 held

The long net is ``eco3_pick_adjusted``, from ``spare_44_buf`` in the bay to ``spare_17`` in the
east region, about 2.7 mm on Metal2 and Metal3 along the band below the tiles. The pictures show
the used spare cells (green) and the touched nets (yellow): ``eco3_01_east.png`` (the east region,
x 3,330 to 3,554 um, y 680 to 960 um) and ``eco3_01_bay.png`` (the bay, x 1,280 to 1,560 um, y 160
to 340 um).

Masks
-----

``scripts/mask_diff.py`` against clean_15's top GDS (132 s):

.. code-block:: text

   changed masks (5): Metal1 Via1 Metal2 Via2 Metal3
   changed non-mask data (0): none
   PASS held_layers    no layer outside Metal1 Via1 Metal2 Via2 Metal3 changed

Sign-off
--------

``signoff run`` on the ECO top, with clean_15's tile views and the copy's synthesized netlist, in
a folder of its own:

.. code-block:: text

   FAIL  electrical   12 of 19 items passed, 69 s
           fail fanout/func/slow_1p08V_125C: 3 pins over; worst fanout12776/X 9 (at most 8), fanout13208/X 9 (at most 8)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: site_data[35]
   PASS  slack        42 of 42 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  frozen       9 of 9 items passed, 136 s
   ERROR lvs          11 of 12 items passed, 553 s
           error inside/sss_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The bench, coverage, mutants, gate-level simulation, ``rtl``, power, IR drop and routing passed
with the others shown. The LVS error and a ``levels`` failure ("no run of its own has judged this
GDS") come from the trial's folders: sign-off found no sign-off of the tile beside this run, which
``make signoff`` provides. DRC was not judged: KLayout was killed (``klayout exited with -9``)
after 95 minutes, while two other flows ran on the machine. ``goals`` failed on ``cells_removed``
1 (run eco3_02 found which cell), and ``record`` had no row yet. The fanout failures are the three enable and
accept nets that the mapping gave a ninth load (``net12775``, the record register's enable copy;
``net13207``, the fields gate's; and ``selector_accept``, eight loads each in release 2.1). The
port failure is the rule that every switching output has a buffer at its port, as the flow's
port buffers give every other output, where the mapping put the spare flop's Q on the pin.

Slack at the edited pins, from ``eco/eco3_paths.tcl`` on the sign-off parasitics, one corner a
session (setup at slow, hold at fast, ns):

========================================  ===============  ===============
Endpoint                                  clean_15         eco3_01
========================================  ===============  ===============
``pick_limit[3]`` D, setup / hold         +6.816 / +0.205  +6.234 / +0.343
``spare_44_flop`` D (``pick_adjusted``)   untimed          +5.952 / +0.333
``spare_44_gate`` GATE                    untimed          +2.846 / +0.714
``spare_17_flop`` D (``adjusted``)        untimed          +5.394 / +0.325
``spare_17_gate`` GATE                    untimed          +3.799 / +0.481
``site_data[35]``                         untimed          +3.290 / +0.132
========================================  ===============  ===============

Fix for the next run
--------------------

``spare_17_gate`` takes ``load`` from a spare inverter on ``u_output/_063_`` (its complement, two
loads), ``spare_44_gate`` takes ``selector_take`` (two loads) before the buffers that feed
``net13207``, and ``adjusted``'s D is a NOR of ``pick_adjusted`` inverted and ``net4307``
(``selector_accept`` inverted, seven loads). ``spare_17_buf`` stands between the flop's Q and
``site_data[35]`` as the port's buffer, and the flop's Q stays on its scan chain. Run eco3_02.
