Top 03: side regions sized for their cells
==========================================

Run top_02 placed within the allowed setup miss but overflowed global routing by about 60,000.
The selector did not fit the 175 um east region, and the placer spread it over the north bays
and bay 1, so that its nets crossed the tile row where no track is free. These runs resize the
side regions from the netlist and judge each placement at global route. Every figure rests on an
abstract of the tile and is an estimate. Runs 03a to 03c use the tile view written from its
placed database, run 03d the view of the routed tile.

Side regions from the netlist
-----------------------------

``outline.tcl`` now sums the synthesized area of the modules that each side region holds and
sizes the region at the placement density, with a growth of 1.45 for scan, ties and repair (the
ratio of top_02). The west region keeps its floor of 150 um for the stream wires. The die stays
at 2:1 and grows with the regions, and the tile row stands in the middle of the core height::

    [INFO FLW-0012] tile 720.00 x 1144.08 um, die 3447.36 x 1723.68 um, core 3432.00 x 1708.56 um
    [INFO FLW-0014] west region 150.24 um for 15696 um2, east region 282.24 um for 176318 um2 of synthesized cells

With that floorplan and nothing else changed (``top_03a``), the global route of the placed
database (30 congestion iterations) dropped from 60,403 to 491 and the wirelength from 5.20 to
3.71 m. The remaining overflow lay in the south bands at the channel mouths.

Two further changes were tried and judged at global route:

- ``top_03b`` held the selector in the east region by an inclusive region during global
  placement. The selector stayed east, but the ingest, the lanes and the block units spread across
  both halves, and the overflow rose to 5,009 with 4.61 m of wire, most of it over the tiles. The
  region was dropped.
- The flow's own mode timed ``scan_en`` and ``test_mode`` against the func clock, although they
  change only under the 40 ns shift clock. The ``scan_en`` tree to the tiles then missed by
  5.1 ns and repair gave up on every func path behind it (RSZ-0062 after 1,200 moves). The flow
  mode of ``constraints/sss_top.sdc`` now gives paths from those two ports three cycles
  (``top_03c``). Sign-off's func and shift modes are unchanged.

In ``top_03c`` the tree was built and global routing ran in the flow. The candidate list had
packed into the south-east corner of the east region, and the router was still at about 1,660
overflow on Metal2 and Metal4 there after 20 iterations, where it began to drop the non-default
rules of clock nets one round at a time (GRT-0273). It was stopped::

    violation type: Vertical congestion
        srcs: net:u_selector/entry_candidate\[349\] net:u_selector/u_list/_3464_ ...
        comment: capacity:20 usage:23 overflow:3

The placement density went from 0.55 to 0.40 (``top_03d``). The east region grew with it, to
388.80 um, and the die to 3553.92 x 1776.60 um. Global routing after the tree then finished with
no overflow on its first pass::

    Metal2          184219         61050           33.14%             0 /  0 /  0
    Metal3          373617        101352           27.13%             0 /  0 /  0
    Metal4          455010        101055           22.21%             0 /  0 /  0
    Metal5          625350         89288           14.28%             0 /  0 /  0
    Total          1638196        352745           21.53%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3004315 um

Results
-------

Func mode at the slow corner, placement parasitics, ideal clock, after ``place_repair_timing``.
The overflow of 03a to 03c is from a global route of the placed database, that of 03d from the
flow's global route after the tree.

=============================  ===========  ===========  ==========  ===========
Run                            WNS (ns)     TNS (ns)     Overflow    Wirelength
=============================  ===========  ===========  ==========  ===========
top_02, 175 um regions         -0.215       -3.105       60,403      5.20 m
top_03a, sized regions         -0.441       -39.938      491         3.71 m
top_03b, selector region       +0.233       0            5,009       4.61 m
top_03c, flow-mode SDC fixed   -0.101       -0.245       451         3.54 m
top_03d, density 0.40          -0.031       -0.031       0           3.00 m
=============================  ===========  ===========  ==========  ===========

The worst func paths of 03d run from a block unit's ``block_pending`` into the candidate list,
as in top_02. The list and the search tree fill the east region, while the four charge lanes
still reach into bays 2 and 3 and the bands beside them (their cells lie between x = 1,440 and
3,540 um). The phase control, which the selector reaches through ``selector_take`` and back in
one cycle, sits in the south band under tile 1 (mean x = 834 um). In 03a it stood at the west
edge, where that loop missed by 1.68 ns before repair.

The placed check passed in every run, and ``scripts/check_floorplan.tcl`` passes all items on
``3_3_place_gp.odb`` of 03d (aspect 2.000, pins on their edges, macros in R0 and MX, 8 chains
with all 2,608 scan flops).
