Runs
====

Tile runs at full size on IHP SG13G2, 4 threads, in the ORFS work area ``build/orfs``. Setup is
at the slow corner and hold at the fast corner, both with 5% OCV. Until the tile is extracted the
figures rest on estimated parasitics (placement or global route), as the stage column says. The
commit is the one the working tree was on, with the flow changes of the run not yet committed.

=====================  ==========  =======  =====================  =========  =========  =========  ========  =====  ===========  =====
Run                    Date        Commit   Stage reached          WNS (ns)   TNS (ns)   Hold WNS   Overflow  DRC    Cell area    Util
                                                                                         (ns)                        (um2)
=====================  ==========  =======  =====================  =========  =========  =========  ========  =====  ===========  =====
tile_01_scan_place     2026-12-23  b9d4827  placement, repaired    -0.008     -0.008     -0.003     n/a       n/a    444,074      55%
tile_02a_cts_100       2026-12-23  b9d4827  clock tree, repaired   -0.167     -0.448     -0.476     n/a       n/a    482,986      60%
tile_02b_cts_200       2026-12-23  b9d4827  clock tree, repaired   -0.040     -0.356     -0.601     n/a       n/a    475,199      59%
tile_02c_cts_budget    2026-12-23  b9d4827  clock tree, repaired   -0.048     -0.330     -0.479     n/a       n/a    475,199      59%
tile_03_route          2026-12-23  b9d4827  global route           -0.021     -0.032     -0.493     0         n/a    485,898      61%
tile_03_route          2026-12-23  b9d4827  final, extracted       +0.139     0.000      -0.549     0         0      486,083      61%
tile_06_run1           2026-12-23  34fc70f  sign-off               -0.002     -0.003     -0.322     0         0      494,446      62%
tile_06_run2           2026-12-23  3d4b7b6  sign-off               -0.009     -0.009     -0.212     0         0      493,413      61%
tile_06_run3           2026-12-24  a9f28ff  sign-off               +0.022     0.000      -0.093     0         0      493,747      62%
tile_06_run4           2026-12-24  ffc8bfb  sign-off, no GDS       -0.048     -0.048     -0.012     0         n/a    509,073      63%
tile_07_run5           2026-12-24  ca18c09  sign-off               -0.190     -2.552     +0.067     0         0      500,851      62%
tile_07_run6           2026-12-24  3405990  final, flow RCX         +0.263     0.000      +0.056     0         n/a    n/a          n/a
clean_01_tile          2026-12-24  226c92a  sign-off, PASS          +0.046     0.000      +0.068     0         0      487,154      61%
tile_08                2026-12-24  b67c5e9  sign-off, PASS          +0.046     0.000      +0.068     0         0      487,154      61%
clean_02_tile          2026-12-24  0d06137  sign-off, PASS          +0.046     0.000      +0.068     0         0      487,154      61%
clean_03_tile          2026-12-24  7cce4da  sign-off, PASS          +0.046     0.000      +0.068     0         0      487,154      61%
clean_04_tile          2026-12-25  7c39858  sign-off, PASS          +0.046     0.000      +0.068     0         0      487,154      61%
clean_05_tile          2026-12-25  959d19a  sign-off, PASS          +0.046     0.000      +0.068     0         0      487,154      61%
eco2_01_tile           2026-12-25  183d672  timing, Liberty 0.1.4  -0.024     -0.140     +0.034     n/a       n/a    487,154      61%
eco2_02_tile           2026-12-25  528756e  sign-off, PASS, 0.1.4  +0.017     0.000      +0.036     0         0      487,426      61%
clean_06_tile          2026-12-25  528756e  sign-off, PASS         +0.046     0.000      +0.068     0         0      487,154      61%
clean_06_eco2_tile     2026-12-25  528756e  sign-off, PASS, 0.1.4  +0.017     0.000      +0.036     0         0      487,426      61%
grade_01_tile          2026-12-25  e7cb853  timing, 8.000 ns       -0.678     -27.724    +0.036     n/a       n/a    487,426      61%
grade_02_tile          2026-12-25  4f15018  placed, ideal clock    +0.65      0.000      n/a        n/a       n/a    435,422      54%
grade_02_tile          2026-12-25  4f15018  sign-off, record fail  +0.077     0.000      +0.017     0         0      485,010      60%
clean_08_tile          2026-12-25  d4626a6  sign-off, PASS         +0.076     0.000      +0.017     0         0      485,009      60%
clean_11_tile          2026-12-25  40e1d00  sign-off, PASS         +0.110     0.000      +0.018     0         0      485,015      60%
clean_12_tile          2026-12-25  3063918  sign-off, PASS         +0.054     0.000      +0.081     0         0      485,448      60%
clean_13_tile          2026-12-26  a6c0cbf  sign-off, PASS         +0.054     0.000      +0.081     0         0      485,448      60%
spare_01_tile          2026-12-26  4118252  global route           +0.026     0.000      +0.052     0         n/a    490,100      61%
clean_14_tile          2026-12-26  b464278  sign-off, PASS         +0.149     0.000      +0.080     0         0      490,864      61%
clean_15_tile          2026-12-26  f1e8187  sign-off, PASS         +0.149     0.000      +0.080     0         0      490,864      61%
clean_16_tile          2026-12-26  c8f57ab  sign-off, PASS         +0.149     0.000      +0.080     0         0      490,864      61%
clean_17_tile          2026-12-26  5836767  sign-off, PASS         +0.103     0.000      +0.060     0         0      531,793      66%
T7_tile                2026-12-27  6495eff  sign-off, PASS         +0.119     0.000      +0.080     0         0      532,755      66%
T8_tile                2026-12-27  143dea5  final, flow RCX        +0.119     n/a        +0.080     0         n/a    n/a          n/a
clean_18_tile          2026-12-27  7adf6db  sign-off, PASS         +0.119     0.000      +0.080     0         0      532,755      66%
clean_19_tile          2026-12-27  4f8851f  sign-off, PASS         +0.119     0.000      +0.080     0         0      532,755      66%
=====================  ==========  =======  =====================  =========  =========  =========  ========  =====  ===========  =====

From tile_06 on the rows give the sign-off run's own figures: setup in func mode at the slow
corner and hold in func mode at the fast corner, with its extraction. DRC is the kit's deck run by
sign-off.

Records: ``tile_01_scan_place.rst``, ``tile_02_clock_tree.rst``, ``tile_03_route.rst``,
``tile_04_signoff.rst``, ``tile_05_clock_gates.rst`` (the tree trials), ``tile_06_signoff.rst``,
``tile_07_budget_eco.rst`` (input hold budget, ECO on extracted parasitics),
``clean_01_signoff.rst`` (the clean ``make signoff`` run of both levels), ``clean_03_signoff.rst``
(clean_02 and clean_03, both levels signed off), ``clean_04_release.rst`` (release 1.1, with
``--release`` at both levels), ``eco1_01.rst`` (ECO 1 on release 1.1's routed top), ``clean_05_release12.rst`` (release 1.2: both levels and ECO 1 in one clean run, ``--release`` on the tile and the ECO's top), ``clean_05_gds_dates.rst`` (its GDS and clean_04's differ in the record dates alone). Run 6 read 8,772
Metal2 and 894 Metal3 minimum-area markers in ``signoff run --only routing``, since its ECO
extracted the database in place (``top_06_views_eco.rst``). Release 2.0 records:
``grade_01_measure.rst`` (run grade_01, release 1.3's routed tile of run clean_06 timed at 8.000 ns
by ``signoff run --only timing`` with release 1.3's port budgets, before any change, its failing
endpoints by class). ``grade_02_tile.rst`` (the tile built and signed off at 8.000 ns with the
budgets from the flat arrivals; its sign-off failed ``record`` alone, against release 1.1's rows).

Top runs
--------

Top runs at full size, 4 threads, work areas under ``build/flow_top``. Setup is at the slow corner.
Placement rows use placement parasitics and an ideal clock, and the clock tree rows propagated
clocks. WNS and TNS are in func mode (``SIGNOFF_MODE=func``) except where the stage says flow
mode, in which the flow's own report times ``rst_n`` through the test-mode bypass. Cell area is
standard cells without the macros. Every row rests on an abstract of the tile, so every figure is
an estimate.

======================  ==========  =======  ===========================  =========  =========  =========  ========  =====  ===========  =====
Run                     Date        Commit   Stage reached                WNS (ns)   TNS (ns)   Hold WNS   Overflow  DRC    Cell area    Util
                                                                                                (ns)                        (um2)
======================  ==========  =======  ===========================  =========  =========  =========  ========  =====  ===========  =====
top_01a_registers       2026-12-23  5751fa2  placement, flow mode         -1.78      -38.15     n/a        27,980    n/a    355,495      74%
top_01b_no_registers    2026-12-23  5751fa2  placement, flow mode         -1.73      -15.97     n/a        20,697    n/a    353,494      74%
top_02_tile_views       2026-12-23  5751fa2  placement                    -0.215     -3.105     n/a        60,403    n/a    366,732      76%
top_02_tile_views       2026-12-23  5751fa2  clock tree, repaired         -1.819     -92.256    +0.033     n/a       n/a    394,950      77%
top_02b_cts_clusters    2026-12-23  5751fa2  clock tree, not repaired     n/a        n/a        n/a        n/a       n/a    n/a          n/a
top_02c_no_routability  2026-12-23  5751fa2  placement                    -0.617     -27.964    n/a        59,804    n/a    360,384      76%
top_02d_no_registers    2026-12-23  5751fa2  placement                    -0.180     -0.956     n/a        55,444    n/a    361,594      76%
top_03a_sides           2026-12-23  f0bc1a0  placement                    -0.441     -39.938    n/a        491       n/a    368,365      73%
top_03b_region          2026-12-23  f0bc1a0  placement                    +0.233     0          n/a        5,009     n/a    370,548      73%
top_03c_flow_sdc        2026-12-23  f0bc1a0  placement                    -0.101     -0.245     n/a        451       n/a    365,718      73%
top_03c_flow_sdc        2026-12-23  f0bc1a0  clock tree, repaired         -0.303     -9.176     n/a        1,664     n/a    370,495      73%
top_03d_density         2026-12-23  34fc70f  placement                    -0.031     -0.031     n/a        n/a       n/a    359,160      68%
top_03d_density         2026-12-23  34fc70f  clock tree, repaired         -0.218     -6.918     n/a        n/a       n/a    382,247      69%
top_03d_density         2026-12-23  34fc70f  global route                 -0.531     -57.011    n/a        0         n/a    389,715      69%
top_03d_density         2026-12-23  34fc70f  final, part unannotated      -0.323     -3.784     +0.009     0         0      389,856      69%
top_03f_spokes          2026-12-23  9baa9e3  clock tree, repaired         -0.227     -6.825     n/a        n/a       n/a    383,181      69%
top_03f_spokes          2026-12-23  9baa9e3  global route                 -0.650     -35.640    n/a        0         n/a    390,076      69%
top_03f_spokes          2026-12-23  9baa9e3  final, extracted             -1.003     -10.914    +0.027     0         0      390,245      69%
top_03g_gate_enables    2026-12-23  9baa9e3  clock tree, repaired         -0.272     -11.815    n/a        n/a       n/a    383,920      69%
top_03g_gate_enables    2026-12-23  9baa9e3  global route                 n/a        n/a        n/a        0         n/a    392,449      69%
top_03g_gate_enables    2026-12-23  9baa9e3  final, extracted             -0.316     -6.148     +0.016     0         0      392,585      69%
top_04_eco              2026-12-24  ffc8bfb  sign-off                     -0.562     -10.29     -0.230     0         0      398,137      n/a
top_05a_views           2026-12-24  3405990  final, flow extraction       -0.819     -13.061    +0.060     0         n/a    n/a          n/a
top_05b_east_region     2026-12-24  aea825d  sign-off, partial            -0.498     n/a        +0.006     0         n/a    n/a          n/a
top_05c_corner_rc       2026-12-24  9d645d5  routed, ECO extraction       -0.476     n/a        +0.046     n/a       n/a    n/a          n/a
top_05d_insert_reg      2026-12-24  26b6604  routed, ECO extraction       +0.066     n/a        -0.000     n/a       n/a    n/a          n/a
clean_01_top            2026-12-24  226c92a  sign-off, FAIL electrical    +0.113     0.000      +0.082     0         0      394,191      69%
top_07_extracted        2026-12-24  b67c5e9  sign-off, FAIL clocks        +0.246     0.000      +0.082     0         0      396,170      n/a
top_08_eco              2026-12-24  c9e4300  sign-off, partial            -0.189     n/a        +0.115     0         n/a    n/a          n/a
top_09_split_order      2026-12-24  68ff981  sign-off, partial            +0.058     n/a        +0.115     0         n/a    n/a          n/a
clean_02_top            2026-12-24  0d06137  sign-off, PASS               +0.100     0.000      +0.133     0         0      400,041      69%
clean_03_top            2026-12-24  7cce4da  sign-off, PASS               +0.100     0.000      +0.133     0         0      400,041      69%
clean_04_top            2026-12-25  7c39858  sign-off, PASS               +0.102     0.000      +0.147     0         0      400,861      69%
eco1_01                 2026-12-25  54ca6f5  sign-off, PASS               +0.189     0.000      +0.150     0         0      402,367      69%
clean_05_top            2026-12-25  959d19a  sign-off, PASS               +0.102     0.000      +0.147     0         0      400,861      69%
clean_05_eco1           2026-12-25  959d19a  sign-off, PASS               +0.189     0.000      +0.150     0         0      402,367      69%
eco2_01_top             2026-12-25  183d672  timing only, Liberty 0.1.4   -0.099     -0.485     +0.076     n/a       n/a    402,367      69%
eco2_02_top             2026-12-25  528756e  sign-off, PASS, 0.1.4        +0.049     0.000      +0.076     0         0      402,467      69%
clean_06_top            2026-12-25  528756e  sign-off, PASS               +0.102     0.000      +0.147     0         0      400,861      69%
clean_06_eco1           2026-12-25  528756e  sign-off, PASS               +0.189     0.000      +0.150     0         0      402,367      69%
clean_06_eco2           2026-12-25  528756e  sign-off, PASS, 0.1.4        +0.049     0.000      +0.076     0         0      402,467      69%
grade_01_top            2026-12-25  e7cb853  timing only, 8.000 ns        -0.646     -33.162    +0.076     n/a       n/a    402,467      69%
grade_02_top            2026-12-25  4f15018  clock tree, repaired         -0.257     -5.265     +0.050     n/a       n/a    n/a          n/a
grade_02_top            2026-12-25  4f15018  global route, flow mode      -0.17      -2.15      n/a        0         n/a    n/a          n/a
grade_03_top            2026-12-25  4f15018  final, flow RCX (eco)        +0.182     0.000      +0.012     0         n/a    n/a          69%
grade_04_top            2026-12-25  e924250  final, timing only           +0.059     0.000      +0.055     0         n/a    n/a          69%
clean_08_top            2026-12-25  d4626a6  sign-off, FAIL (structure)   +0.142     0.000      +0.090     0         0      415,133      69%
clean_11_top            2026-12-25  40e1d00  sign-off, FAIL (clocks)      +0.040     0.000      +0.111     0         0      416,875      69%
clean_12_top            2026-12-25  3063918  sign-off, FAIL (clocks)      +0.178     0.000      +0.059     0         0      413,651      69%
trial_13_top            2026-12-26  63068af  sign-off, clocks and slack   +0.119     n/a        +0.064     n/a       n/a    n/a          n/a
clean_13_top            2026-12-26  a6c0cbf  sign-off, PASS               +0.119     0.000      +0.064     0         0      413,660      69%
spare_01_top            2026-12-26  4118252  global route                 +0.309     0.000      -0.194     0         n/a    414,060      69%
clean_14_top            2026-12-26  b464278  sign-off, PASS               +0.213     0.000      +0.010     0         0      429,928      69%
trial_15_top            2026-12-26  f1e8187  sign-off, clocks and slack   +0.214     n/a        +0.055     n/a       n/a    n/a          n/a
clean_15_top            2026-12-26  f1e8187  sign-off, PASS               +0.214     0.000      +0.055     0         0      429,909      69%
eco3_01                 2026-12-26  7054a1f  sign-off, FAIL (electrical)  +0.211     0.000      +0.055     0         n/a    429,909      69%
eco3_02                 2026-12-26  37a1cc2  sign-off, FAIL (goals)       +0.211     0.000      +0.055     0         0      429,909      69%
eco3_03                 2026-12-26  c8f57ab  frozen, goals, timing        +0.211     n/a        +0.055     0         n/a    n/a          n/a
clean_16_top            2026-12-26  c8f57ab  sign-off, PASS               +0.214     0.000      +0.055     0         0      429,909      69%
clean_16_eco3           2026-12-26  c8f57ab  sign-off, PASS               +0.211     0.000      +0.055     0         0      429,909      69%
clean_17_top            2026-12-27  5836767  sign-off, FAIL (structure)   +0.041     0.000      +0.109     0         0      429,380      69%
T6                      2026-12-27  7f81790  sign-off, FAIL (clocks)      n/a        n/a        n/a        0         n/a    n/a          n/a
T7_top                  2026-12-27  aa558b0  ECO stopped (Tcl error)      n/a        n/a        n/a        n/a       n/a    n/a          n/a
T7c_top                 2026-12-27  e683674  final, flow RCX              +0.140     n/a        +0.021     n/a       n/a    n/a          n/a
clean_18_top            2026-12-27  7adf6db  sign-off, PASS               +0.138     0.000      +0.020     0         0      423,670      69%
T9_top                  2026-12-27  4f8851f  sign-off, 13 checks          +0.117     n/a        +0.024     n/a       n/a    n/a          n/a
clean_19_top            2026-12-27  4f8851f  sign-off, PASS               +0.117     0.000      +0.024     0         0      423,688      69%
======================  ==========  =======  ===========================  =========  =========  =========  ========  =====  ===========  =====

Overflow is from a global route of the placed database for 03a to 03c placement, from the flow's
global route after the tree otherwise (03c was stopped at iteration 20 with 1,664 left). The hold
figure of the final row is func mode at the fast corner, and DRC is the detailed router's count
(the kit's DRC deck was not run). From top_03d on, the tile views are those of the routed tile,
and 03d, 03f and 03g share one placement. In 03d the SPEF left 294 clock nets without parasitics
(their names equalled their drivers'), so its final row is optimistic.

The top_04 row gives the sign-off run's own figures: setup in func mode at the slow corner, hold
in shift mode at the fast corner (func hold is met), the tile timed by its Liberty views.

Records: ``top_01_tile_registers.rst`` (runs 01a and 01b use the stand-in tile view),
``top_02_tile_views.rst``, ``top_03_floorplan.rst`` (side regions, density, flow-mode
constraints), ``top_03_clock_route.rst`` (clock regions, the routed top) and
``top_04_eco_signoff.rst`` (the ECO on the routed top, the sign-off run), ``top_05_stream_clock.rst``
(stream port clock branch) and ``top_06_views_eco.rst`` (05a to 05d: tile views, east region,
ECO on sign-off's corner parasitics) and ``top_07_extracted_electrical.rst`` (repair from the
extraction's violator list; also top_08) and ``top_09_split_order.rst`` (the split ahead of the
repairs, the Liberty that the checks read). The 05 rows after 05a read the ECO's extraction at sign-off's
corner capacitance; 05b's row is ``signoff run --only slack,electrical,clocks,antenna``. 05c was
stopped after the ECO's first extraction, and 05d (the selector's insertion register) stopped with
signal 11 in the ECO's second round, after its first extraction had read the figures given.

``views_01.rst`` records no flow run: the hand-off views of clean_05's databases written again by
the current scripts and judged under derates, with the platform's and the kit's Liberty.
ECO 2 records: ``eco2_00_extraction.rst`` (the ECO's timing against sign-off's on the release
databases, no flow run), ``eco2_01_measure.rst`` (both levels timed with Liberty 0.1.4 by
``signoff run --only timing``, before any repair) and ``eco2_02.rst`` (ECO 2 on clean_05's
databases, sign-off of both levels, own checks, hand-off of release 1.3), and
``clean_06_release13.rst`` (one ``make signoff`` from a clean checkout that rebuilt all three
releases with the same figures). The eco2 rows give
sign-off's figures with 0.1.4: setup in func mode at the slow corner and hold in func mode at the
fast corner.
Release 2.0 records: ``grade_01_measure.rst`` (run grade_01, release 1.3's routed top of run
clean_06, ECO 2 with its tile's views, timed at 8.000 ns with the grade's SDC by
``signoff run --only timing`` before any change, its failing endpoints by class). Its row gives
setup in func mode at the slow corner and hold in func mode at the fast corner.
``grade_03_top_clock.rst`` (runs grade_02 to grade_05: the top built at 8.000 ns, the
``s_axis_tready`` register at its pin, the stream gates' enable tree, the stream regions without
region buffers and the trials of the tree stage). grade_02 and grade_03 read release 1.3's tile
views, grade_04 those of grade_02's tile, and grade_05 is a set of tree-stage trials on grade_04's
placement with no row of its own. The grade_03 row is the flow's ECO on its own extraction, and
the grade_04 row ``signoff run --only timing`` on its routed database.
``clean_08_first_release.rst`` (the first release run of release 2.0 and its three fixes) and
``clean_11_release20.rst`` (the release run; clean_07, clean_09 and clean_10 were stopped within
minutes for a fix each, as the first record says).
``clean_12_port_balance.rst`` (run clean_12, from a clean checkout, and trial 13, the port
balance of the top's ECO on a copy of clean_12's global route with clean_12's tile views; its row
is ``signoff run --only clocks,slack``) and ``clean_13_release20.rst`` (the release run of release
2.0: both levels signed off, ``--release`` passed on both, every project check passed).
Release 2.1 records: ``spare_01_placement.rst`` (run spare_01, the first placement of both levels
with spare groups, taken to global route and judged against clean_13; the top read clean_13's
tile views, and its global-route row is in the flow's mode, whose hold is the flow mode's
``s_axis_tready`` bound), ``clean_14_release21.rst`` (the first release run of release 2.1, and
trial 15, the top's route and ECO again on a copy of clean_14's global route with the
``s_axis_tready`` pad; its row is ``signoff run --only slack,clocks``) and
``clean_15_release21.rst`` (the release run of release 2.1).
Release 2.2 records: ``eco3_01_route.rst`` (run eco3_01, the first route of ECO 3 on clean_15's
top, with its two stopped tries and its sign-off), ``eco3_02_remap.rst`` (run eco3_02, the second
mapping, its sign-off, own checks and hand-off, and the tie cell that sign-off counted as removed)
and ``clean_16_release22.rst`` (the release run of release 2.2, which rebuilt release 2.1 with
clean_15's files, and run eco3_03, the final mapping on clean_15's top, whose row is
``signoff run --only frozen,slack,electrical,equiv,structure`` and ``--only frozen,goals``). The
eco3 rows are ``sss_top_eco3``'s sign-off figures: setup in func mode at the slow corner, hold at
the fast corner; eco3_01's DRC was not judged.
Release 3.0 records: ``clean_17_release30.rst`` (the first release run, and runs T6, T7, T7b and
T7c on its mends), ``clean_18_release30.rst`` (the second, both levels signed off with the stream
registers 0.02 ns over their limit, and runs T8 and T9; T9's row is the 13 checks named there) and
``clean_19_release30.rst`` (the release run of release 3.0: both levels signed off, ``--release``
passed on both, every project check passed).

Power runs (release 3.0)
------------------------

Full builds of one level each, in work areas under ``/var/cache``, judged by sign-off's power
check with the tile's bench at strip 3 (strip 0 for run flow, which built release 2.2's RTL).
Setup is func mode at the slow corner and hold func mode at the fast corner, from
``signoff run --only`` with the checks named. A top's power counts each tile at run half6's
28.910 mW. Records: ``power_01_baseline.rst`` to ``power_06_front_gate.rst``.

==========  ==========  =======  =====  ===================================  ==========  =========  =========
Run         Date        Commit   Level  Checks run, verdict                  Power (mW)  WNS (ns)   Hold (ns)
==========  ==========  =======  =====  ===================================  ==========  =========  =========
power_01    2026-12-26  c8f57ab  both   power (four strips, top at strip 3)  155.924     n/a        n/a
flow        2026-12-26  c8f57ab  tile   power                                27.231      n/a        n/a
ringc       2026-12-26  24b7216  tile   power                                29.578      n/a        n/a
all         2026-12-26  24b7216  tile   whole sign-off, FAIL clocks, slack   24.062      -0.097     n/a
half6       2026-12-26  24b7216  tile   power, clocks, slack, FAIL slack     28.910      -1.146     +0.078
front       2026-12-26  8f2c9c9  tile   power, clocks, slack, FAIL clocks    22.997      -0.017     +0.066
fin         2026-12-26  c549482  tile   whole sign-off, FAIL clocks, paras.  25.054      +0.028     +0.079
split       2026-12-26  7e89ad7  tile   power, timing, FAIL slack            23.850      -0.155     +0.009
topdev      2026-12-26  24b7216  top    route, stopped (signal 11)           n/a         n/a        n/a
T1          2026-12-26  aa71ec3  top    power, timing, FAIL electrical       147.738     +0.132     +0.111
T2          2026-12-26  aa71ec3  top    power, timing, FAIL electrical       146.251     +0.140     +0.081
T3          2026-12-26  c549482  top    power, timing, parasitics, PASS      147.820     +0.150     +0.095
r30         2026-12-26  2ea7781  tile   whole sign-off, stopped after IR     23.185      -0.117     n/a
r30b        2026-12-26  505607c  tile   whole sign-off, FAIL record          23.190      +0.103     +0.060
==========  ==========  =======  =====  ===================================  ==========  =========  =========

The commit is the one the working tree was on, with the run's flow or RTL change not yet
committed. Run all's setup miss is the window file's gate clone enables with clones of 8 within
100 um, and its hold was not read. Every tile run also failed sign-off's parasitics item on one or
two spare tie-low nets. Run r30 is the first with the front end's own gate; its final stage ran
at commit 03e8146 with the wire order repair, and its sign-off stopped after the IR check, since
its database was removed for run r30b (power from the power check's instance list). Run r30b
routed run r30's global route again with the ECO's closing rounds.

Coverage runs
-------------

``coverage_flush_wait.rst`` records ``signoff run --only coverage`` of both levels at commit
e0b9c8f, where the selector's flush wait left the top's exclusions (606 of 606 lines and 301 of
301 branches at the top, 255 of 255 and 143 of 143 at the tile). These runs build no layout, so
they have no row in the tables above.
