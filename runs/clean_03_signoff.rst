Clean 02 and 03: make signoff from a clean checkout
===================================================

Both runs: ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 TOP_CORES=8`` in a fresh clone with
an empty build folder, one pass each, nothing changed in the clone while it ran.

- clean_02 at commit 0d06137, 131 minutes end to end.
- clean_03 at commit 7cce4da, 124 minutes end to end; ``make signoff`` exited with 0.

7cce4da changes, against 0d06137, only the flat timing check (``scripts/flat_timing.tcl``), the
SDC branch that the check uses (``SSS_PORT_REFERENCE``, unset in the flow and in sign-off) and the
checks document. The two runs' sign-off figures are equal at both levels except the RTL simulation's run time, and the top ECO's log lines are the same.

Run clean_02
------------

Sign-off passed at both levels::

    SIGNOFF PASS sss_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS sss_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` reads not applicable in the clone, which has no lock folder beside it; CI compares the
lock. ``record`` reads not applicable, since the run wrote its figures (``runs/signoff.csv``).

The top's ECO (``5_2_route.log``)::

    [INFO FLW-0082] electrical pass 1: sg13g2_buf_4 on g_strip[2].mem_address[8] (1.26 of the limit)
    [INFO FLW-0082] electrical pass 1: sg13g2_buf_4 on g_strip[0].mem_address[8] (1.26 of the limit)
    [INFO FLW-0060] 15 clock drivers split for fanout or slew (twin_2_)
    [INFO FLW-0071] closing round 1: 0.101 ns setup, 0.129 ns hold, 1 slew, capacitance and fanout violations, 0 clock drivers over 0.20 ns
    [INFO FLW-0071] closing round 2: 0.101 ns setup, 0.129 ns hold, 1 slew, capacitance and fanout violations, 0 clock drivers over 0.20 ns
    [INFO FLW-0071] after the closing rounds: 0.101 ns setup, 0.129 ns hold, 0 slew, capacitance and fanout violations, 0 clock drivers over 0.20 ns

One violation on the extraction came back after each of the two closing rounds and was gone after
the last; which net it was is not recorded (the step's count names no net, and the net left no
message since the electrical pass of each round read it within its limit on the estimate).

The project's own checks passed except flat timing::

    XCHECK PASS
    window_file_share_pct 26.83            window_share: PASS
    SCAN SHIFT PASS: 2 chains, 3694 flops, lengths 1847 to 1847
    SCAN SHIFT PASS: 8 chains, 17407 flops, lengths 2175 to 2176
    tile_insertion_max_ns                  1.330   limit <= 1.400
    top_insertion_max_ns                   1.844   limit <= 4.600
    stream_insertion_max_ns                1.409   limit <= 1.500
    port_register_offset_max_ns            0.463   limit <= 0.500
    tile_clk_pin_ns g_strip[0].u_tile      1.060   limit <= 1.300
    tile_register_insertion_max_ns         2.390   limit <= 4.600
    tready_clock_to_port_ns                2.768   limit <= 2.800
    func   slow  setup  worst slack   -0.140 ns  VIOLATED
    func   fast  hold   worst slack    0.084 ns  met
    shift  slow  setup  worst slack   12.653 ns  met
    shift  fast  hold   worst slack    0.084 ns  met

The flat miss is ``s_axis_tvalid`` into two clock gate enables of ``u_ingest/u_gate_beat``. The
SDC counts the input's budget from the register nearest the mean clock arrival, and with both
levels' netlists linked that mean took in the tiles' 14,776 registers: the reference became
``g_strip[3].u_tile/u_config/u_word0_gate/u_gate_clone14/GCLK`` at 1.884 ns. In the top's
sign-off the tiles are macros and the mean is that of the top's 2,631 registers. Flat timing now
finds the top's own reference in a first session (commit 7cce4da, ``doc/checks.rst``); on
clean_02's sign-off netlists and SPEF it then read::

    func   slow  port budgets from u_selector/insert_entry\[6\]$_DFFE_PP_/CLK: mean of the top's 2631 registers 1.566 ns (1.795 ns with the tiles')
    func   slow  setup  worst slack    0.100 ns  met
    func   fast  port budgets from u_selector/held\[19\]$_DFF_P_/CLK: mean of the top's 2631 registers 0.740 ns (0.863 ns with the tiles')
    func   fast  hold   worst slack    0.092 ns  met
    shift  slow  setup  worst slack   12.893 ns  met
    shift  fast  hold   worst slack    0.092 ns  met
    flat_timing: PASS

The hand-off views were written and read back (``read_views``, ``read_sdc``, ``read_gds`` PASS
for both levels). ``make signoff`` exited with an error because of the flat timing check.

Run clean_03
------------

Sign-off passed at both levels, and every own check passed::

    SIGNOFF PASS sss_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS sss_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    XCHECK PASS
    window_share: PASS
    SCAN SHIFT PASS: 2 chains, 3694 flops, lengths 1847 to 1847
    SCAN SHIFT PASS: 8 chains, 17407 flops, lengths 2175 to 2176
    tile_insertion_max_ns                  1.330   limit <= 1.400
    clock_report: PASS
    top_insertion_max_ns                   1.844   limit <= 4.600
    stream_insertion_max_ns                1.409   limit <= 1.500
    port_register_offset_max_ns            0.463   limit <= 0.500
    tile_clk_pin_ns g_strip[0].u_tile      1.060   limit <= 1.300
    tile_clk_pin_ns g_strip[1].u_tile      0.632   limit <= 1.300
    tile_clk_pin_ns g_strip[2].u_tile      0.912   limit <= 1.300
    tile_clk_pin_ns g_strip[3].u_tile      0.815   limit <= 1.300
    tile_insertion_given_ns                1.330   limit <= 1.400
    tile_register_insertion_max_ns         2.390   limit <= 4.600
    tready_clock_to_port_ns                2.768   limit <= 2.800
    clock_report: PASS
    func   slow  setup  worst slack    0.100 ns  met
    func   fast  hold   worst slack    0.092 ns  met
    shift  slow  setup  worst slack   12.893 ns  met
    shift  fast  hold   worst slack    0.092 ns  met
    flat_timing: PASS
    read_views: sss_tile PASS
    read_views: sss_top PASS
    read_gds: sss_tile PASS
    read_gds: sss_top PASS

The top ECO's closing rounds read as in clean_02 (one violation on the extraction after rounds 1
and 2, none after the last). The run wrote its figures to ``runs/signoff.csv``.

Figures
-------

Both levels from clean_03's sign-off reports, the own checks from its ``make checks``.

=============================================  ================  ================
Figure                                         sss_tile          sss_top
=============================================  ================  ================
Sign-off                                       PASS              PASS
Setup, func, slow (ns)                         +0.046            +0.100
Hold, fast (ns)                                +0.068            +0.133
Cells at synthesis                             22,513            17,850
Placed cells                                   29,398            26,257
Cell area (um2), utilization                   487,154, 60.7%    400,041, 68.9%
Die (um)                                       720.00 x 1144.08  3553.92 x 1776.60
IR drop                                        0.094%            0.207%
Clock pin slew, typical (ps)                   147.7             122.3
DRC, router violations                         0, 0              0, 0
Mutants, control mutants                       96.7%, 85.0%      96.7%, 80.0%
Power, typical (mW)                            27.7              138.9
=============================================  ================  ================

Layout pictures of clean_03 (``make tile-picture TILE_STAGE=6_final``, ``make top-picture
TOP_STAGE=6_final``, reduced to 64 and 128 colours): ``runs/clean_03_tile_final.png``,
``runs/clean_03_top_final.png``.
