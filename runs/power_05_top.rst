Run power_05: the top with release 3.0's RTL
============================================

Runs T1 and T2 built the top of commit aa71ec3 (ECO 3 in the RTL, the stream regions' padding of
run power_03) from synthesis to its final database at 6 threads, against release 2.2's tile
views, since no release 3.0 tile had views yet. T2 also built the regions' trees from
``sg13g2_buf_8`` below a ``sg13g2_buf_16`` root, as the tile's screening of run power_02 did.
Both were judged by ``signoff run --only power,clocks,slack,electrical`` with each tile counted at
run half6's 28.910 mW through ``[power] macro_mw``.

=====================  ===========  ==========  ==========  =========  =========  ============
Run                    Top (mW)     Own (mW)    Clock       Setup      Hold       Electrical
=====================  ===========  ==========  ==========  =========  =========  ============
clean_16 (2.2, strip   155.924      32.404      16.500      +0.214     +0.055     pass
3)
T1                     147.738      32.098      16.213      +0.132     +0.111     fanout 9
T2 (buf_8 regions)     146.251      30.611      14.758      +0.140     +0.081     fanout 9
=====================  ===========  ==========  ==========  =========  =========  ============

Own is the top's cells and SRAMs, the top's figure less four tiles. Both runs met setup and hold
in both modes and the clock check (insertion, port skew, slew). T2's regions save 1.49 mW of the
top's own power, and the regions' ``sg13g2_buf_8`` trees are kept.

Both runs failed the electrical check on one pin: ``trunk_6_5``, the trunk stage of the stream
gate's clones, drives 9 clock pins. The post-route ECO had split the gate clone
``u_gate_clone1`` for slew, and its twin is a ninth load on the trunk stage above it, which the
ECO's split did not consider. The ECO's split now takes trunk stages too (run T3).

The port balance of both runs added pads and took none out, and the incremental route passed.
``u_ingest/s_axis_tready``'s hold at the fast corner read -0.002 ns (T1) and -0.030 ns (T2) in
the ECO's one-corner session before its pads, and +0.111 and +0.081 ns at sign-off.

Run T3 built the top of commit c549482 with that change, at 7 threads, as T1 otherwise. The
ECO split 142 clock drivers (140 in T1), the trunk stage among them, and ``signoff run --only
power,clocks,slack,electrical,parasitics`` passed all five checks:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 58 s
   PASS  electrical   19 of 19 items passed, 58 s
   PASS  slack        42 of 42 items passed, 58 s
   PASS  power        3 of 3 items passed, 60 s
   PASS  clocks       10 of 10 items passed, 85 s
   figures: power_mw=147.82 period_ns=8 setup_slack_ns=0.14995 hold_slack_ns=0.094849

The top's own power in T3 is 32.18 mW with each tile at 28.910 mW. T3 has no ``sg13g2_buf_8``
regions, so with them the top's own figure is expected near 30.7 mW (T2 against T1).
