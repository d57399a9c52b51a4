Run clean_18: second release run of release 3.0, and run T9
============================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 7adf6db (in a folder beside
the locked files) with an empty build folder and the Makefile's defaults (8 threads), exit status
2. It took 252 minutes, since runs T8, T9 and clean_19 shared the machine with it. Both levels
were signed off. One of the project's own checks failed, the stream port registers' insertion, so
release 3.0 is not signed off by this run.

.. code-block:: text

   SIGNOFF PASS sss_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sss_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   failed: checks

Against clean_17 the commit carries the mends of that run's failures: the stale allow entry
(bc15ce8), the pad room and the port balance's measured counts (5c07b31, 67c0569), the top's pins
from release 2.2's list (7f81790) and ``lane_data``'s minimum input delay of -0.40 ns (6495eff).
It also carries the tready path out of the tree stage's repair (aa558b0) and free twin names
(e683674), from runs T6 and T7. It also carries the top's coverage without the selector's exclusion
and the project's case ``flush_wait`` (run coverage_flush_wait), and one clock driver split loop
for all three stages (236031c).

Results
-------

======================================  =========================  =========================
Figure                                  ``sss_tile``               ``sss_top``
======================================  =========================  =========================
Sign-off                                PASS (28 checks)           PASS (30 checks)
Setup / hold, sign-off                  +0.119 / +0.080 ns         +0.138 / +0.020 ns
Clock pin slew                          136.1 ps                   123.7 ps
IR drop                                 0.098%                     0.344%
Power, typical corner, workload         23.24 mW (strip 3)         123.11 mW (goal 140.0 mW)
Placed cells                            32,436                     27,933
Mutants, control mutants                100% / 90%                 96.7% / 80.0%
Lines, branches covered                 100% / 100%                100% / 100%
Scan shift                              2 chains of 1,867          8 chains of 2,205 to 2,206
======================================  =========================  =========================

The tile's strips read 23.194, 22.860, 22.992 and 23.242 mW (``make power-strips``), and the top
counts each tile at strip 3. The tile is run T7's: the same closing rounds (-0.034 ns, then
+0.119 ns setup) and the same sign-off figures. Run T8 built the tile once more at commit 143dea5
in a work area of its own, beside this run, and its ECO read the same 129 clock driver splits and
closing rounds. The split loop that 236031c moved into ``flow/common/clock_split.tcl`` therefore
gave the same tile.

The project's checks:

- ``make xcheck``: ``XCHECK PASS``, 4,509 cycles, 4 records.
- ``make window-share``: 25.56%.
- ``make tile-clock``: 1.091 to 1.757 ns against the 1.8 ns allocation.
- ``make flat-timing``: PASS. Setup +0.138 ns (func) and 13.290 ns (shift), hold +0.020 ns in both
  modes, and 600 tile input pins within their budgets in each mode and corner. At the fast corner
  the earliest ``lane_data`` pin of tile 0 arrives 0.314 ns before the tile's mean clock arrival,
  against its -0.40 ns minimum input delay (clean_17: 0.305 ns against -0.25 ns, a miss).
- ``make lef-pins`` in the hand-off: both LEF files equal release 2.2's pins (287 and 222 pins).
- View accuracy at the slow, typical and fast corners: PASS.
- ``make top-clock``: FAIL, below.

.. code-block:: text

   top_insertion_mean_ns                  1.701
   stream_insertion_max_ns                1.520   limit <= 1.500   MISS
   port_register_offset_max_ns            0.470   limit <= 0.500
   tready_clock_to_port_ns                2.009   limit <= 2.500

Stream registers
----------------

The port balance before routing now measures each early driver's step after a first count and
sets the count again. Its log shows why that was not enough. The stream window in the flow was
1.349 to 1.420 ns (a mean of 1.749 ns in the ECO's extraction), narrower than one pad, and the
balance read a pad at 0.10 to 0.13 ns, for example:

.. code-block:: text

   [INFO FLW-0160] u_ingest/u_gate_beat/u_gate_clone4  round 1: 1.316 to 1.316 ns with 2 pads, 0.120 ns a pad, 3 pads (window 1.347 to 1.420 ns)
   [WARNING FLW-0092] u_ingest/u_gate_beat/u_gate_clone4: 1.444 to 1.444 ns with 3 pads, outside the window 1.349 to 1.420 ns

On the final database, timed as the clock report times it, that chain reads:

.. code-block:: text

   u_gate_clone4/GCLK   1.082 ns
   port_pad_7/X         1.229 ns   (0.146 ns)
   port_pad_8/X         1.364 ns   (0.135 ns)
   port_pad_38/X        1.519 ns   (0.155 ns)

The six drivers with three pads came to 1.494 to 1.520 ns, and the 1-pad driver that the balance
read last at 1.470 ns came to 1.320 ns. Before routing, a new pad's nets are estimated at one
point, and the driver's net keeps its old wire to the registers, so the balance cannot read the
routed step. Commit 4f8851f lets each repair round of the ECO set the counts again on the routed
extraction, counting a pad at the routed delay of the driver's last one, and keeps one measured
round before routing.

Run T9
------

Run T9 routed this run's top again from its global route (commit 4f8851f, 8 threads, in a work
area of its own, on this run's tile views). In the first repair round the routed correction read
the three-pad chains at 1.528 to 1.555 ns with pads of 0.143 to 0.157 ns, and took one pad from
each:

.. code-block:: text

   [INFO FLW-0161] u_ingest/u_gate_beat/u_gate_clone4  round 2: 1.554 to 1.555 ns with 3 pads, 0.157 ns a pad, 2 pads (window 1.352 to 1.420 ns)
   [INFO FLW-0162] port balance on the routed design (round 2): mean 1.752 ns, 21 early drivers outside the window, 12 pads added or taken out
   [INFO FLW-0162] port balance on the routed design (round 3): mean 1.749 ns, 13 early drivers outside the window, 0 pads added or taken out
   [INFO FLW-0151] closing round 2: 0.117 ns setup, 0.017 ns hold, 0 slew, capacitance and fanout violations, 0 clock drivers over 0.20 ns

The drivers outside the flow's window are those for which no count fits it, since a pad is wider
than the window. ``make top-clock`` on T9's final database, with the tile's 1.757 ns, passed:

.. code-block:: text

   top_insertion_mean_ns                  1.700
   stream_insertion_max_ns                1.414   limit <= 1.500
   port_register_offset_max_ns            0.427   limit <= 0.500
   tready_clock_to_port_ns                2.009   limit <= 2.500
   clock_report: PASS

``signoff run -j 4 signoff/sss_top.toml --only lock,structure,parasitics,electrical,slack,clocks,constrained,sdc,corners,exceptions,placement,goals,power,ir``
on T9 passed 13 checks with +0.117 / +0.024 ns, and failed ``goals``, which needs the bench's
latency figure that this selection leaves out. Flat timing gave no result on T9: the script stopped
on 219 unannotated drivers, because sign-off's netlist export is not part of that selection and
the flow's netlist was given in its place. Release run clean_19 (runs/clean_19_release30.rst)
then built both levels again at commit 4f8851f and ran every check.

After clean_18 ended, ``signoff run -j 3 signoff/NAME.toml --release --out
build/signoff-release/NAME`` on clean_18's build passed on both levels:

.. code-block:: text

   SIGNOFF PASS sss_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS sss_top: 31 passed; not applicable: frozen, rebuilt, faults

``runs/clean_18_tile.png`` and ``runs/clean_18_top.png`` are the routed tile and top of this run
(``make tile-picture`` and ``make top-picture`` at ``6_final``). CI (``.ci/run`` with ``env -i``
and an empty home) passed on commit c4048bb in about 22 minutes.

Not checked here: the distance check of the spare cells (both spare lists were read back in the
hand-off, 384 cells in 24 groups and 1,056 in 66).
