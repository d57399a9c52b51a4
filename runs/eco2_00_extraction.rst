ECO 2 preparation: the ECO's timing against sign-off
=====================================================

On release 1.1's top, the ECO stage's own timing (``eco_mode func`` and then ``eco_extract``, as
``eco/eco1_physical.tcl`` starts) read a worst setup slack of 0.021 ns and one fanout violation.
Sign-off read 0.102 ns and none on the same database. We timed both release databases from the
build of run clean_05 in one session with the flow's Liberty, both corners and the func mode, and
then varied one factor at a time.

Cause
-----

The extraction is not the cause. ``eco_extract``'s SPEF equals sign-off's at both corners, apart
from the date and the divider line, on the top and on the tile. The RC rules file is the kit's,
and the corner scale is the same (1.12 and 0.88 of capacitance). Sign-off sets 20 ohms a cut from
the technology LEF before it extracts, where the database holds the 2 ohms of the platform's
``setRC.tcl``, and the SPEF does not change. The Liberty files are the same too: the kit's SRAM
views equal sign-off's mended copies. Derates, clock propagation and the annotated nets agree, and
the flow-mode exceptions left by ``6_final.sdc`` change nothing in func mode.

The port budgets are the cause. The SDC counts them from the register nearest the mean clock
arrival (``at_mean_arrival``) and picks that register when it is read. ``eco_mode`` read it before
the parasitics, on a tree with no wires, and picked ``g_strip[0].u_lane/lane_data[26]``, whose
extracted arrival is 0.26 ns later than that of sign-off's pick,
``u_selector/u_list/g_entry[3].held[20]``. Input port paths lost that much setup slack, and output
port paths lost it in hold (``site_data[1]`` read 0.111 ns of hold at the fast corner). The worst setup path of the ECO's timing was ``s_axis_tvalid`` to the clock gate
``u_ingest/u_gate_beat/u_gate_clone2`` at 0.021 ns, where sign-off reads 0.202 ns. On the tile the
error has the other sign: setup read 20 ps better than sign-off's.

The fanout violation is ``fanout11853/X`` with 10 loads, two of them antenna diodes. Sign-off's
own report lists it too, but its check leaves diodes out of the fanout.

Fix
---

``eco/eco2_extract.tcl`` defines ``eco2_extract``, which extracts as ``eco_extract`` does and then
reads the SDC again in the same mode, so that the register is picked on the extracted tree.
Its ``electrical_violations`` replaces the one of ``electrical_repair.tcl`` and leaves antenna diodes
out of each fanout, so that the extracted repair sees sign-off's list too. ``eco2_corner_slacks``
times each corner in a session of its own, as sign-off does.

Results
-------

Worst slack in ns, func mode. "Before" is ``eco_extract``, "after" is ``eco2_extract`` in the
same two-corner session, and "alone" is ``eco2_corner_slacks``.

====== ============ ======== ======= ======= =========
Level  Check        Before   After   Alone   Sign-off
====== ============ ======== ======= ======= =========
top    setup slow   0.0209   0.1024  0.1024  0.1024
top    hold slow    0.3965   0.3965  0.3965  0.3965
top    setup fast   1.6537   1.7489  1.7605  1.7605
top    hold fast    0.1112   0.1484  0.1469  0.1469
tile   setup slow   0.0665   0.0461  0.0460  0.0460
tile   hold slow    0.2652   0.2652  0.2652  0.2652
tile   setup fast   1.8935   1.9143  1.9143  1.9143
tile   hold fast    0.0489   0.0677  0.0677  0.0677
====== ============ ======== ======= ======= =========

The electrical violations went from one to none on the top and stayed at none on the tile, as in
sign-off.

With both corners in one session the SDC picks one register for both, where sign-off picks one at
each corner. On the top the fast corner's pick is ``u_selector/divert_coef[0]``, so the top's
fast-corner port paths read about 11 ps apart from sign-off's: setup 11.6 ps worse, and the input
hold path ``s_axis_tdata[120]`` 10.5 ps better (0.1574 against 0.1469 ns). The register-to-register
paths agree. An ECO that repairs hold in the two-corner session must keep 12 ps of hold margin on
input ports at the fast corner, or judge with ``eco2_corner_slacks``.

OpenRCX writes into the database that it extracts. On the tile it added 136,991 RC segments and
166,436 capacitance nodes, and a DEF written afterwards held 287 rectangles where the one written
before held 46,092, because the router's patches were gone. Both procedures extract on a copy.

Not checked: the shift mode, the typical corner, and the kit's standard-cell Liberty (revision
0.1.4), with which ECO 2 is to be built.
