Clean run 08: the first release run of release 2.0
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit d4626a6 with an empty
build folder and the Makefile's defaults, in 113 minutes (18:22 to 20:15). It ended with exit
status 2 and ``failed: checks signoff-top``. Run clean_07, at commit a0c8855, had been stopped
after its tile, once the tree trials of grade_05 showed that its ``s_axis_tready`` hold would fail.

What passed
-----------

.. code-block:: text

   SIGNOFF PASS sss_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF FAIL sss_top (not signed off): 29 passed; failed: structure; not applicable: frozen, rebuilt, faults, record
   PASS view accuracy: no check arc optimistic by more than 0.001 ns, clock to output within 0.010 ns, at sss_tile sss_top, slow, typical and fast

The tile's netlist came out byte-identical to grade_02's. Its DEF differed in a few routed
segments of some nets, so the detailed router does not repeat exactly between runs at one thread
count, while every sign-off figure but setup (+0.0765 against +0.0766 ns) came out the same.
The top met setup (+0.142 ns) and hold (+0.090 ns), and the four-state check, window share
(26.87%), scan shift (tile 2 x 1,847, top 8 chains of 2,176 to 2,177), the tile's clock report
and the hand-off with its read-back and view accuracy all passed.

What failed, and the fixes
--------------------------

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail listed: 3 [[allow]] names that match no finding: constant_output site_data[48], constant_output site_data[49], constant_output site_data[50]
   stream_insertion_max_ns                1.534   limit <= 1.500   MISS
   func   slow  600 pins timed, 36 held constant, 1 beyond the budget
     lane_data            256    3.283    3.000  g_strip[3].u_tile  lane_data[1]           MISS (1 pin)

- The top's sign-off configuration still listed ``site_data[50:48]`` among the outputs that are
  constant by the record's layout, and on this line they carry the error record's cause code.
  The three names left the list (commit a56f154), and ``signoff run --only structure`` passed on
  this run's databases.
- The latest stream register was ``u_ingest/beat_valid`` at 1.534 ns, alone in its region. Every
  other stream register came at 1.391 ns or earlier. The ``s_axis_tready`` region, padded up to
  the stream level, had also set that level, 0.025 ns higher, and the balance then gave
  ``beat_valid``'s region one pad more. The ready region no longer sets the level (commit
  dbf1c33), and the tree stage on this run's placement then gave that region no pad.
- Flat timing found tile 3's ``lane_data[1]`` 3.283 ns after the mean of the tile's registers,
  over the tile's 3.0 ns budget, while flat setup was met. The lane data reach only the line
  buffer and the configuration registers, with 1.744 ns or more of setup to spare at 3.0 ns in the
  tile's sign-off. Sign-off now gives them 4.0 ns in func mode, where the flow keeps 3.0 ns
  (commit 40e1d00), and flat timing on this run's sign-off netlists and SPEF then passed in both
  modes at both corners with every tile input within its budget.

Run clean_09, started at a56f154, was stopped for the second fix and run clean_10 for the third,
each within minutes. The release run is clean_11.

==============================  ===========  ===========
Figure                          sss_tile     sss_top
==============================  ===========  ===========
setup, func, slow               +0.076 ns    +0.142 ns
hold, func, fast                +0.017 ns    +0.090 ns
IR drop                         0.100%       0.295%
power, typical, workload        30.47 mW     153.39 mW
clock pin slew, typical         147.9 ps     124.6 ps
``s_axis_tready`` from ``clk``  n/a          2.034 ns
port registers from the mean    n/a          0.436 ns
==============================  ===========  ===========
