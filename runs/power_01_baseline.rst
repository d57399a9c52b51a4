Run power_01: release 2.2's power, strip by strip and by kind
=============================================================

Before any change for release 3.0 we measured where release 2.2's power goes. Everything here
was read from the databases and sign-off runs of run clean_16 (commit c8f57ab), with sign-off's
own power check and no new layout. ``scripts/power_strips.sh`` ran the tile's power check once
for each strip (3 cores each) and the top's once more with every tile counted at the highest
strip. ``scripts/power_breakdown.py`` then split clean_16's tile and top runs by unit, by kind
of cell, by clock gate and by register group.

Strips
------

The tile's bench named strip 0 up to release 2.2. The four strips differ by 0.54 mW, and strip 3
has the highest figure, so the tile's bench names strip 3 from release 3.0 on.

=====  =========  =========  ==========  =============
Strip  Power      Clock      Sequential  Combinational
       (mW)       (mW)       (mW)        (mW)
=====  =========  =========  ==========  =============
0      30.809     12.523     13.516      4.770
1      30.344     12.523     13.297      4.525
2      30.499     12.523     13.377      4.598
3      30.880     12.523     13.645      4.712
=====  =========  =========  ==========  =============

The clock network's figure is the same in every strip, since every strip steps on the same
``lane_advance``. The strips differ only in how often their data toggles.

With every tile at strip 3, release 2.2's top reads **155.924 mW** (clean_16 gave 155.639 mW with
strip 0). This is the baseline. Release 3.0 must stay at or below 140.0 mW, the locked goal, and
10% below the baseline is 140.33 mW, so the goal is the tighter of the two.

Sign-off's split
----------------

=============  ============  ==============================
Figure         Tile (mW)     Top (mW), tiles as one macro
=============  ============  ==============================
clock          12.523        16.500
sequential     13.516        6.349
combinational  4.770         1.644
macro          0.000         131.146 (4 tiles and 4 SRAMs)
internal       21.707        23.936
switching      9.096         8.362
leakage        0.006         0.107
total          30.809        155.639
=============  ============  ==============================

By kind
-------

The kinds add up to sign-off's ``power_mw`` at both levels. At the top, the tiles' row is four
times the tile run's figure.

================================  ===========  ===========  ===========  ===========
Kind                              Tile cells   Tile (mW)    Top cells    Top (mW)
================================  ===========  ===========  ===========  ===========
clock tree buffers and inverters  251          7.055        628          14.194
clock gates                       1,130        5.362        657          2.015
flip-flops                        2,934        12.993       2,637        5.988
window file flip-flops            760          0.390        n/a          n/a
window file and read muxes        7,904        3.066        n/a          n/a
repair and hold buffers           2,248        0.488        4,120        1.185
other logic                       10,369       1.215        14,292       0.359
SRAMs                             n/a          n/a          4            7.911
spare cells                       384          0.239        1,056        0.651
tiles                             n/a          n/a          4            123.235
================================  ===========  ===========  ===========  ===========

Four fifths of the block is the four tiles, and 81% of a tile is its clock network and its
flip-flops. The tile's tree is all ``sg13g2_buf_16`` (158 leaf buffers, 4.88 mW of its 7.06 mW),
and its 1,130 clock gate cells are clones of 43 gates with at most 6 registers within 60 um each.

Clock gates and register groups
-------------------------------

3,691 of the tile's 3,718 flops sit behind a gate, but the gates on ``lane_advance`` are enabled
in 97.4% of the cycles. The register groups with the most power, tile:

==============================  =====  =======  =======  =====
Register                        Flops  Clocked  Changed  mW
==============================  =====  =======  =======  =====
u_mask/u_line_buffer/line       1056   0.974    0.109    5.325
u_row_store/pair                256    0.915    0.152    1.490
u_mask/u_hazard/cell_terms      142    0.974    0.100    0.737
u_mask/u_hazard/terms_previous  136    0.974    0.093    0.710
u_mask/u_hazard/terms_new       136    0.974    0.093    0.676
u_skew_buffer/stage             108    0.974    0.046    0.504
==============================  =====  =======  =======  =====

Clocked is the share of cycles with a clock edge at the flops and changed the share of cycles in
which Q changes. The elevation line buffer is a shift line of 33 pairs, so every one of its 1,056
flops is clocked at every step to move its value one place. Its gate clones take another
1.61 mW. The window file beside it already writes one row in 16 on gates of their own (duty
0.004).

At the top, 620 registers are clocked straight from the tree (3.12 mW), most of them in the
selector's charge datapath, which changes in less than 1.1% of the cycles. The rest of the top's
own figure is its tree (14.19 mW) and the SRAMs.

SRAM accesses
-------------

Over the workload run (17,905 cycles, four maps) each SRAM's ``A_WEN`` is high in 2,052 cycles and
``A_MEN`` in 4,080, so 2,028 reads. The least count of the schedule is 512 writes and 512 reads a
strip and map, 2,048 each. The wrapper enables the macro only on an access, so there is no
access to remove, and the SRAMs' 7.91 mW is not a lever. The wrapper's drive of ``A_MEN``,
``A_WEN`` and ``A_REN`` stays release 2.2's.

Levers chosen
-------------

By the breakdown, in order of the power that they can reach:

1. The elevation line buffer as slots written once a row, like the window file (5.33 mW of flops
   and 1.61 mW of gate clones a tile).
2. The tile's clock tree from smaller buffers (7.06 mW a tile).
3. Fewer gate clones in the tile (5.36 mW a tile in 1,130 gate cells).

Sizing down after repair is ranked last. Repair and hold buffers and other logic together take
1.70 mW a tile and 1.54 mW at the top, so the most that sizing could reach is small against the
15.9 mW needed. The SRAM lever has nothing to remove. Gating the top's ungated selector registers
could reach at most about 3 mW and stays in reserve.
