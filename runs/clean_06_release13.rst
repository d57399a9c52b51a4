Clean run 06: releases 1.1, 1.2 and 1.3 from one make signoff
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 528756e, beside the lock
folder, with an empty build folder and the Makefile's default thread counts (8 for every flow
stage and sign-off run). It rebuilt release 1.1 from the frozen RTL, ran ECO 1 and ECO 2 on it,
signed off all five levels, ran the three releases' own checks and wrote the three hand-offs. The
stages ran side by side, at most three at a time, as their inputs were ready. It took 202 minutes
(11:52 to 15:14)::

    real	202m2.425s
    user	1431m27.281s

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS sss_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS sss_tile_eco2: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS sss_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS sss_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS sss_top_eco2: 31 passed; not applicable: rebuilt, faults, record

The record check wrote each level's figures (``--record``), and the rows came out equal to the
committed ones of clean_04, clean_05 and eco2_02: ``runs/signoff.csv`` of the clone is the same
file as the checkout's. Every figure of every ``report.json`` equals that of the earlier run of
the same level but the RTL simulation's seconds.

The run ended with exit status 1 and the line ``failed:`` with nothing after it. Every check stage
makes ``build/failed`` before it runs, and the last test of ``make signoff`` asked only whether
the folder existed, not whether it named a failed check. The folder was empty. The test now asks
for a name in it (commit 0820982); the run was not repeated.

Rebuilt releases
----------------

- Release 1.1's tile and top came out byte for byte as in clean_05: final netlists and DEF files
  equal, and the GDS files equal once clean_05's dates are cleared as this run's are.
- ECO 1 and ECO 2 repeated their changes and figures exactly: ECO 1 97 cells added, 3 removed, 1
  moved, 313 nets rerouted; ECO 2's tile 8 added, 2 moved, 47 nets, and its top 2 added (10 diodes
  aside), 1 moved, 60 nets. ECO 2's tile netlist, LEF and Liberty views equal those of eco2_02.

==================  =============  =============  =============  =============  =============
Figure              sss_tile       sss_top        sss_top_eco1   sss_tile_eco2  sss_top_eco2
==================  =============  =============  =============  =============  =============
Liberty             0.1.3          0.1.3          0.1.3          0.1.4          0.1.4
setup (ns)          +0.046         +0.102         +0.189         +0.017         +0.049
hold (ns)           +0.068         +0.147         +0.150         +0.036         +0.076
IR drop             0.094%         0.203%         0.210%         0.096%         0.211%
power, typical      27.71 mW       138.85 mW      138.87 mW      28.29 mW       141.51 mW
==================  =============  =============  =============  =============  =============

Own checks
----------

Every own check passed, each with its release's Liberty:

==========================  ====================  ====================  ====================
Check                       Release 1.1           Release 1.2           Release 1.3
==========================  ====================  ====================  ====================
four-state check            4,509 cycles, pass    4,509 cycles, pass    4,509 cycles, pass
window file share           26.83%                same tile             26.81%
scan shift, tile            2 x 1,847             same tile             2 x 1,847
scan shift, top             2,175 to 2,176        2,176 to 2,178        2,176 to 2,178
tile tree                   1.330 ns              same tile             1.339 ns
``s_axis_tready``           2.563 ns              2.522 ns              2.551 ns
stream registers            1.467 ns              1.460 ns              1.500 ns
port registers to mean      0.453 ns              0.448 ns              0.450 ns
flat func setup / hold      +0.102 / +0.092 ns    +0.189 / +0.092 ns    +0.049 / +0.074 ns
flat shift setup / hold     +13.391 / +0.092 ns   +13.328 / +0.092 ns   +13.208 / +0.074 ns
==========================  ====================  ====================  ====================

``make handoff`` wrote the three releases side by side, read each back (every ``read_views``,
``read_sdc`` and ``read_gds`` line PASS) and passed view accuracy in each:

.. code-block:: text

   PASS view accuracy: no check arc optimistic by more than 0.001 ns, clock to output within 0.010 ns, at sss_tile sss_top, slow and fast
   PASS view accuracy: no check arc optimistic by more than 0.001 ns, clock to output within 0.010 ns, at sss_top, slow and fast
   PASS view accuracy: no check arc optimistic by more than 0.001 ns, clock to output within 0.010 ns, at sss_tile sss_top, slow and fast

Not checked
-----------

- ``signoff run --release`` did not run in this build. It passed on ECO 2's tile and top in run
  eco2_02, whose databases this run rebuilt byte for byte, on release 1.2's tile and top in
  clean_05, and on release 1.1's top in clean_04.
- The run's own exit status was 1, for the reason above, and ``make signoff`` with the mended test
  has not run from start to end.
- The worst paths, pictures and the record of what each ECO did are in run eco2_02, whose
  databases this run rebuilt.
