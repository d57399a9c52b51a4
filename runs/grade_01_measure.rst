Grade measurement: release 1.3 timed at 8.000 ns
================================================

Before any change for the 125 MHz grade we timed release 1.3's routed databases (ECO 2's tile and
top from run clean_06, the top reading ECO 2's tile views as its macro) with the grade's SDC at
8.000 ns, ``s_axis_*`` at 5.2 ns, and the locked limits of release 2.0 (Liberty 0.1.4 at three
corners). The tile kept release 1.3's port budgets (3.5 ns in, -0.5 ns min, 6.0 ns out). Neither
database was changed, and both configurations were written for this run alone:

.. code-block:: text

   signoff run build/measure/sss_tile_m.toml --only timing --out build/measure/tile
   signoff run build/measure/sss_top_m.toml --only timing --out build/measure/top

   sss_tile  fail setup/func/slow_1p08V_125C: -0.67777 ns (at least 0), lane_config_index[0] to u_config/u_word0_gate/u_gate_clone1/GATE; 111 of 8536 endpoints miss, by 27.72 ns in all
   sss_top   fail setup/func/slow_1p08V_125C: -0.64609 ns (at least 0), u_selector/insert_entry[3]$_DFFE_PP_/Q to u_selector/u_list/g_entry[14].u_gate_entry/u_gate_clone3/GATE; 118 of 6837 endpoints miss, by 33.16 ns in all

Both worst paths are those that closed release 1.3 in run eco2_02 (+0.017 and +0.049 ns), less
the 0.695 ns that the period gives up. Only the slack item failed, and only in func mode at the
slow corner. ``scripts/path_classes.tcl`` then grouped the setup endpoints there by class, on each
output folder's database, parasitics and SDC, once at or below 0 and once at or below 0.5 ns.

Misses by class
---------------

========  =============  =======  =========  ==========  ======  ===========================================================
Level     Class          Failing  TNS (ns)   Worst (ns)  Within  Worst path
                                                         0.5 ns
========  =============  =======  =========  ==========  ======  ===========================================================
sss_tile  tile inputs    111      -27.724    -0.678      513     ``lane_config_index[0]`` to ``u_config/u_word0_gate/u_gate_clone1``
sss_tile  tile internal  0        0          +0.038      27      ``u_forward/carry[0]`` to ``east_out[6]``
sss_tile  tile outputs   0        0          +0.451      2       ``u_score/score_valid`` to ``score_valid``
sss_top   top internal   117      -33.003    -0.646      315     ``u_selector/insert_entry[3]`` to ``g_entry[14].u_gate_entry/u_gate_clone3``
sss_top   stream ports   1        -0.159     -0.159      31      ``s_axis_tvalid`` to ``u_ingest/u_gate_beat/u_gate_clone2``
sss_top   TREADY         0        0          +1.606      0       ``u_ingest/s_axis_tready`` to its pin (sign-off's output check)
sss_top   SRAM read      0        0          +0.495      2       ``g_strip[2].u_memory/u_macro/A_DOUT[56]`` to its read register
sss_top   others         0        0          over 0.5    0       SRAM write, site ports, the tile's pins
========  =============  =======  =========  ==========  ======  ===========================================================

The tile's misses start at three inputs: ``lane_config_index[0]`` (21 endpoints, the configuration
word's gate clones, -0.678 ns), ``lane_advance`` (79, the enables of the window file's row gates,
row store, line buffer, hazard and step gates, -0.436 ns) and ``tile_index[0]`` (11, the score
offsets, -0.285 ns). The top's internal misses fall in four groups: the insert registers to the
candidate list's gate enables (49, -0.646 ns), ``block_pending`` to the record gate (6,
-0.594 ns), ``divert_coef`` to the charge products (13, -0.476 ns), and the ingest's
``beat_tuser`` and ``state[2]`` to the lane feeders' data gates and registers (49, -0.431 ns).

Worst paths
-----------

Func mode, slow corner, in ns. The first two are from ``setup.rpt``, and the stream port's path,
which that report does not keep, is from ``report_checks`` on the same database and SDC.

.. code-block:: text

   sss_tile  -0.678 ns                                                    delay     time
     u_mask/u_dilation/row_outside[10]$_DFF_P_/CLK (reference)                      1.265
     input external delay, lane_config_index[0] (in)                      3.536     4.801
     hold11788/X (sg13g2_dlygate4sd3_1)                                   0.687     5.487
     hold11517/X (sg13g2_dlygate4sd3_1)                                   0.838     6.325
     input3648/X (sg13g2_buf_1)                                           0.293     6.618
     u_config/hold11518/X (sg13g2_dlygate4sd3_1)                          0.718     7.336
     u_config/_14_/Y (sg13g2_nor2_2), fanout11058, fanout11057 to GATE    1.661     8.997
     u_config/u_word0_gate/u_gate_clone1/CLK (capture)                              8.886
   sss_top   -0.646 ns
     u_selector/insert_entry[3]$_DFFE_PP_/CLK (launch, region c3n)                  1.634
     Q (sg13g2_sdfrbpq_2 into 222.6 fF)                                   0.831     2.464
     place10036, fanout11488, _3755_, place9588, place9587                2.531     4.995
     compare chain _5546_ to _5639_ (11 gates: NAND2, O21AI, A221OI)      1.680     6.676
     place8667, place8666, place8665 (sg13g2_buf_1)                       1.162     7.838
     u_selector/u_list/_5848_/Y (sg13g2_nand3_1 into 92.5 fF)             1.175     9.013
     fanout10748 (sg13g2_buf_8) to GATE                                   0.494     9.507
     g_entry[14].u_gate_entry/u_gate_clone3/CLK (capture, region e2)                9.345
   sss_top   -0.159 ns
     u_selector/u_list/g_entry[3].held[20]$_DFF_P_/CLK (reference)                  1.716
     input external delay, s_axis_tvalid (in), input3567 to _633_         5.737     7.453
     rebuffer10945, fanout10911, fanout10909, fanout11791 to GATE         1.071     8.524
     u_ingest/u_gate_beat/u_gate_clone2/CLK (capture, clock_region_stream_2)        8.910

The hold repair's three delay cells for the -0.5 ns min budget take 2.24 of the tile path's
4.20 ns from pin to gate, and its gate clone is clocked 0.379 ns ahead of the reference. The
insert register is clocked 0.289 ns after the gate clone that it feeds, and the ingest beat gate's
clone, on the stream branch, 0.806 ns ahead of the reference.

Hold is met in both modes at every corner, with eco2_02's figures: +0.036 ns on the tile
(``lane_advance`` to ``u_backward/u_step_gate/u_gate_clone15``) and +0.076 ns on the top
(``g_entry[0].held[17]`` to the scan input of ``held[20]``), both at the fast corner. No pin is
over its slew, capacitance or fanout limit. Clock slew is 144.08 ps on the tile and 131.32 ps on
the top (at most 150 ps), and port registers sit within 0.103 ns of the mean clock arrival on the
tile and 0.430 ns on the top (``u_ingest/beat_tlast``, 1.141 against 1.571 ns, at most 0.5 ns).

Decision
--------

The flat arrivals at the tile pins (release 1.3's sign-off netlists and SPEF timed flat at
8.000 ns in func, from the mean clock arrival of that tile's registers, worst of four tiles) show
what the top delivers:

==================  ==========  ==========  ==================  ==========  ==========
Tile input          Fast, min   Slow, max   Tile input          Fast, min   Slow, max
==================  ==========  ==========  ==================  ==========  ==========
east_in             -0.126      1.572       mem_read_data       -0.284      1.236
lane_advance        0.007       1.238       rst_n               0.411       2.795
lane_config_index   -0.191      0.666       scan_in             -0.028      2.508
lane_config_valid   -0.181      0.715       west_in             0.052       1.851
lane_data           -0.187      2.390
==================  ==========  ==========  ==================  ==========  ==========

- Budgets first. The tile's inputs become 3.0 ns max (``rst_n`` arrives by 2.795 ns), -0.25 ns
  min (``lane_config_index`` from -0.191 ns) and -0.35 ns min on the SRAM read data (from
  -0.284 ns). Outputs keep 6.0 ns. Every tile miss is an input, and taking 0.5 ns off the budget
  would leave only the 16 endpoints of ``lane_config_index[0]`` below zero (worst -0.178 ns).
  Those need the delay cells off, so the tile's hold is repaired again against -0.25 ns.
- Floorplan and clock next. The ``s_axis_tvalid`` miss and TREADY both sit on the stream branch.
  TREADY reads 2.551 ns against 2.5 ns in run clean_06's own checks, on the same database and
  Liberty, and was not re-measured here. The 0.289 ns of skew on the candidate list's path is the
  other clock item.
- RTL last. The candidate list's path was already sized by ECO 2. If placement at 8.000 ns leaves
  it short, its fanout tree and NAND3 go to the RTL, and the other internal groups are judged at
  the same placement. Each RTL change names the report that calls for it.

Not checked
-----------

- Only the timing group ran (``--only timing``). DRC, LVS, antenna, power, IR drop, equivalence
  and the bench did not run, and no database was rebuilt.
- The tile was timed with release 1.3's port budgets, not the re-derived ones, and the top timed
  the tile through its Liberty views, not flat.
- The flat arrivals come from a script written for this measurement, not from a project check.
