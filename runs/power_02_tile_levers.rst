Run power_02: the tile's levers, one at a time
==============================================

The levers of run power_01 were judged on the tile first, since the four tiles carry four fifths
of the block's power. The flow levers were screened at the clock tree on release 2.2's placed
tile, and then every lever was built to a final tile and measured by sign-off's power check. All
tile runs ran at 4 threads from commit 24b7216 with the changes named, in work areas of their
own.

Clock tree screening
--------------------

``clock_gates.tcl`` and ``clock_tree_synthesis`` ran on clean_16's ``3_place.odb`` with each
setting, and OpenROAD's ``report_power`` read the result with placement parasitics, the typical
Liberty and clean_16's own workload activity (strip 0). With release 2.2's settings it read
30.9 mW against sign-off's 30.81 mW, so the screening tracks sign-off.

==============================  ==========  ==========  ==============================
Setting                         Clock (mW)  Tile (mW)   Register clock arrival (ns)
==============================  ==========  ==========  ==============================
release 2.2 (all buf_16, 6/60)  12.5        30.9        1.143 to 1.466
buf_8 below the root            10.8        29.1        1.193 to 1.548
buf_4 below the root            9.9         28.2        1.427 to 1.868
clones of 8 within 100 um       10.5        28.8        1.091 to 1.500
both of the last two            9.0         27.3        1.157 to 1.588
==============================  ==========  ==========  ==============================

The tree builder took ``sg13g2_buf_16`` for every buffer when it was given no list. With
``-buf_list sg13g2_buf_8 -root_buf sg13g2_buf_16`` it keeps 46 ``sg13g2_buf_16`` near the root and
makes the 158 leaf buffers ``sg13g2_buf_8``. ``sg13g2_buf_4`` leaves add 0.4 ns of insertion and
0.12 ns of spread, and were not built.

Built and measured
------------------

Sign-off's power check on each final tile, the tile's bench naming strip 3 (strip 0 for the
run on release 2.2's RTL):

===============================================  ======  ==========  ========  ==========  =============
Run (changes)                                    Strip   Tile (mW)   Clock     Sequential  Combinational
===============================================  ======  ==========  ========  ==========  =============
clean_16 (release 2.2)                           0       30.809      12.523    13.516      4.770
clean_16 (release 2.2)                           3       30.880      12.523    13.645      4.712
flow: buf_8 tree, clones of 8 within 100 um      0       27.231      8.975     13.488      4.769
ringc: line buffer wholly in slots               3       29.578      15.094    9.066       5.418
all: both of the above                           3       24.062      9.659     9.033       5.371
===============================================  ======  ==========  ========  ==========  =============

The line buffer in slots takes 4.6 mW off the flops, but with clones of at most 6 registers
within 60 um its 16 slot gates need 1,574 clones in all (1,130 before), and their clock pins
toggle in every cycle, so the clock network gains 2.6 mW. The AND-OR read of 64 bits from 16
slots adds 0.7 mW.

Neither lever could be kept as built:

- The tile with both (run all) failed sign-off's clock check: 1,313 of 3,734 flop clock pins
  had more than 150 ps of slew at the typical corner, up to 213 ps, behind ``sg13g2_slgcp_1``
  clones with 8 registers across 100 um. It also missed setup by 0.097 ns on the enables of the
  window file's gate clones. The kit has no stronger scan clock gate, so the clone limit stays
  6 registers within 60 um.
- The line buffer wholly in slots adds 25,100 um2 of logic, so the outline that the tile's logic
  derives at 52% grows by 6.1%, against the floorplan check's 5% of the frozen outline. Its
  AND-OR read was mapped to 1,322 ``sg13g2_nand2_2`` cells and more by the delay-driven ABC
  script.

Lever kept: a shorter line and slots for row R-2
------------------------------------------------

The line keeps rows R and R-1 as a shift line of 17 pairs (544 flops, clocked at every step),
and row R-2 moves into 16 slots of one pair each, written once a row and read through a 32-bit
AND-OR. This halves both the read logic and the flops clocked at every step. The derived outline
grows by 3.3% (logic area 429,378 um2 against 415,875), inside the floorplan check's 5%. The
bench passed on the new RTL (lock, design, bench), and the top's coverage and mutants passed
with the whole line in slots.

The tree's ``sg13g2_buf_8`` leaves are kept, and the clones stay at 6 registers within 60 um.

===============================================  ======  ==========  ========  ==========  =============
Run (changes)                                    Strip   Tile (mW)   Clock     Sequential  Combinational
===============================================  ======  ==========  ========  ==========  =============
half6: R-2 in slots, buf_8 tree, clones 6/60     3       28.910      12.239    11.578      5.093
===============================================  ======  ==========  ========  ==========  =============

Run half6 saves 1.97 mW a tile against release 2.2 at strip 3. The flops lose 2.07 mW and the
read logic adds 0.38 mW. The clock network gains back most of what the ``sg13g2_buf_8`` leaves
save, because the 16 slot gates add 246 clones (1,376 against 1,130) and the tree grows to 195
leaf buffers: each slot's 32 flops lie spread along the read logic's bit columns, so a slot needs
about 15 clones of at most 6 registers within 60 um. Its sign-off clock check passed (slew within
150 ps), and so did the electrical check.

Two faults remain in run half6. Its worst setup path is -1.146 ns, from ``lane_advance`` to the
enables of the window file's gate clones. Setup was +0.044 ns after the tile's post-route hold
ECO, and the ECO's last ``repair_design`` then met the fanout limit of 8 on that net with
``sg13g2_buf_1`` trees (``fanout12390``, 9 loads, 1.28 ns of slew) and routed them with no setup
repair after it. The ECO now repairs setup after that ``repair_design``. Sign-off's parasitics
check also finds one spare tie-low net (``spare_04_lo``) with an isolated pin in the extracted
network, although the routing check finds no open. Every tile built in this series shows it on
one such net (``spare_17_lo`` in ringc and all, ``spare_16_lo`` in flow), and release 2.2's tile
did not. It is not yet explained.
