Grade run 02: the tile at 8.000 ns with budgets from the flat arrivals
======================================================================

The tile was built from synthesis to GDS at 8.000 ns with the kit's Liberty 0.1.4 and the port
budgets derived in run grade_01 (``make tile-final`` at 8 threads, commit 4f15018, 37.5 minutes),
and signed off in full (``make signoff-tile``). Its RTL, floorplan, scan and clock settings are
release 1.3's. The only constraint change is the port budgets: inputs at most 3.0 ns after the
mean clock arrival of the tile's registers (3.5 ns before), at the earliest -0.25 ns (-0.5 ns
before) and -0.35 ns on ``mem_read_data``.

Cause and fix
-------------

In grade_01 every failing tile endpoint started at an input. The worst carried three delay cells
that the tile's own hold repair had put on ``lane_config_index[0]`` against the -0.5 ns budget,
while the top's registers never launch a tile input that early: flat timing of release 1.3 found
the earliest arrival at -0.284 ns (SRAM read data) and -0.191 ns on ``lane_config_index``. With
the budget taken from those arrivals, the hold repair at placement inserted 111 hold buffers in
all, and the same path keeps one delay cell:

.. code-block:: text

   grade_01 (release 1.3, budgets 3.5 / -0.5 ns)                      delay     time
     input external delay, lane_config_index[0]                      3.536     4.801
     hold11788/X (sg13g2_dlygate4sd3_1)                              0.687     5.487
     hold11517/X (sg13g2_dlygate4sd3_1)                              0.838     6.325
     u_config/hold11518/X (sg13g2_dlygate4sd3_1)                     0.718     7.336
     u_config/u_word0_gate/u_gate_clone1/GATE                                  8.997
     slack                                                                    -0.678

   grade_02 (budgets 3.0 / -0.25 ns)                                  delay     time
     input external delay, lane_config_index[0]                      3.069     4.319
     hold11618/X (sg13g2_dlygate4sd3_1)                              0.841     5.160
     u_config/u_word0_gate/u_gate_clone6/GATE                                  7.706
     slack                                                                    +0.620

Results
-------

==========================================  =================  ==================
Figure                                      grade_01 (1.3)     grade_02
==========================================  =================  ==================
cells at synthesis                          22,513 (0.1.3)     22,514
worst slack at placement (ideal clock)      n/a                +0.65 ns
setup, func, slow (sign-off)                -0.678 ns          +0.077 ns
failing setup endpoints                     111                0
hold, func, fast (sign-off)                 +0.036 ns          +0.017 ns
cell area                                   487,426 um2        485,010 um2
power, typical, workload                    28.29 mW (8.695)   30.48 mW
==========================================  =================  ==================

``signoff run`` passed 28 checks, DRC, LVS, antennas, IR drop and every timing item among them.
It failed ``record`` alone, because ``runs/signoff.csv`` then held release 1.1's figures at
8.695 ns. The release run writes the grade's rows with ``--record``.

The flat check of the tile's budgets and the tile's shift budget for ``rst_n`` came later: flat
timing of grade_01 found ``rst_n`` 22.6 ns after the mean of the tile's registers in shift mode,
where the tile allowed 20 ns, because the top's port gets 20 ns and the bypass path adds 2.6 ns.
The tile's SDC now gives ``rst_n`` 24 ns in shift. The flow's own mode does not read that value,
so the tile's database does not change.

Not checked here: the tile inside the rebuilt top. That is flat timing in the release run.
