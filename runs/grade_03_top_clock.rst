Grade runs 02 to 05: the top at 8.000 ns, the ready register and the stream clock
=================================================================================

The top was built at 8.000 ns with the kit's Liberty 0.1.4 from synthesis on, 8 threads each.
Runs grade_02 and grade_03 read release 1.3's tile views, grade_04 the views of grade_02's tile.
Every tree-stage figure below rests on placement parasitics, which read the stream registers
about 0.16 ns later and the mean of the top's registers about 0.3 ns later than the routed top's
extraction does (grade_03: 1.665 against 1.506 ns, and 1.967 against 1.650 ns).

grade_02: the flow at 8.000 ns
------------------------------

With the flow repairing at 8.000 ns, every internal class of run grade_01 closed without an RTL
change. At the tree stage the top's internal paths, the candidate list's compare path among them,
kept 0.3 ns or more of slack. Two port paths were left:

- ``s_axis_tvalid`` to the stream gates' enables, -0.276 ns at the tree stage. The gating check
  sits at each gate's clock pin, and ``repair_design`` drove the 36 gate clones along the west
  column through a chain of eight ``sg13g2_buf_16``, 0.77 ns from the enable's driver, which stood
  445 um east of the column beside the ``s_axis_tready`` register.
- ``s_axis_tready``: the register stood 600 um from its pin (grade_01), and sign-off, which sees
  only the port's 5.2 ns budget from the mean, did not ask for more.

The run was stopped after global route (worst slack -0.17 ns, overflow 0).

grade_03: the ready register at its pin
---------------------------------------

``flow/sss_top/ready_register.tcl`` holds the register beside its pin through global placement,
the flow's own mode times the port to 2.4 ns from the ``clk`` pin, and the register's clock
region is padded by the window rule instead of up to the other stream regions. The enable's AND
gate followed the register to the west edge, and the chain then served the column from its
middle. The run was routed and extracted by the flow (``make top-final``):

.. code-block:: text

   grade_01 (release 1.3)                              grade_03
     clock_region_stream_6/X          1.410              clock_region_stream_6/X       1.645 (tree stage)
     s_axis_tready$_DFF_P_/Q          2.007  sdfrbpq_1   s_axis_tready$_DFF_P_/Q       2.038  sdfrbpq_2
     output3579/X                     2.629  buf_1       output3579/X                  2.188  buf_8
     s_axis_tready (out)              2.650              s_axis_tready (out)           2.188

================================  ==============  ==============  ==============
Clock report figure               grade_01 (1.3)  grade_03 tree   grade_03 routed
================================  ==============  ==============  ==============
``s_axis_tready`` from ``clk``    2.551 ns        2.190 ns        1.844 ns
latest stream register            1.500 ns        1.665 ns        1.506 ns
port registers from the mean      0.450 ns        0.514 ns        0.444 ns
mean of the top's registers       1.651 ns        1.967 ns        1.650 ns
================================  ==============  ==============  ==============

The flow's ECO closed at +0.182 ns setup and +0.012 ns hold (func mode, its own extraction).
The stream registers still missed the 1.5 ns limit.

grade_04 and grade_05: the stream gates' enable and the stream regions
----------------------------------------------------------------------

grade_04 added the enable tree (the buffers that feed only the stream gates' enables removed, one
``sg13g2_buf_16`` beside the driver and one ``sg13g2_buf_8`` for every 8 gates) and read
grade_02's tile. At its tree stage the enable paths kept +0.171 ns, with every other path at
+0.32 ns or more, but the latest stream register came at 1.657 ns. Run grade_05 then built the
tree again on grade_04's placement (``make do-4_1_cts`` on a copy) with one change at a time:

===============================================  ==========  ===========  =========  ===========
Trial                                            latest      port offset  TREADY     enable path
                                                 stream reg  from mean
===============================================  ==========  ===========  =========  ===========
grade_04 as built (stages every 600 um)          1.657 ns    0.518 ns     2.191 ns   +0.171 ns
stream spokes every 1,000 um                     1.72 ns     n/a          n/a        n/a
stream spokes every 400 um                       1.67 ns     n/a          n/a        n/a
inverter as the spokes' first stage              1.75 ns     n/a          n/a        n/a
region buffers out after the balance             1.585 ns    0.644 ns     2.067 ns   n/a
region buffers out, pads beside the registers    2.077 ns    0.336 ns     2.241 ns   n/a
pads ahead of the last stage, nearest stage      1.605 ns    0.517 ns     2.048 ns   +0.093 ns
the same, ready region to the stream level       1.631 ns    0.519 ns     2.284 ns   n/a
===============================================  ==========  ===========  =========  ===========

The last two trials take the region buffers out and pad ahead of each spoke's last stage,
balancing to the nearest stage. The last of them also pads the ready register's region up to the stream
level and times its hold in the flow, and is the form adopted. The three spoke trials give the latest stream region's mean at the balance, not the clock
report's figure. The spoke stages are about as fast as they can be: longer and shorter stages
were both slower, the inverter first stage slowed the shared root buffer,
and the rest of the stream registers' insertion is the root, the first buffer, the region
buffer and the clock gate. Taking out the region buffer after the balance moved the earliest
stream registers down with the latest, so the port offset grew to 0.644 ns. Taken out before
the balance, with a ``sg13g2_buf_4`` pad driving a region's sinks, one pad cost 0.34 ns. The
adopted form keeps the spoke's last inverter as the stage that drives the sinks and pads ahead
of it, which took the latest stream register down by 0.05 ns with the offset unchanged and the
stream regions within 0.11 ns of each other.

That trial, which run clean_07 was started with, also moved the ``s_axis_tready`` register to
the window's start by its own rule, and its hold from the mean then read -0.025 ns at the fast
corner (+0.044 ns in grade_04 as built): its path to the pin is now 0.19 ns at the fast corner,
and the eco stage leaves that path alone. The flow's own mode had timed the port's minimum from
the ideal edge, so no repair saw it, and with the maximum at 2.4 ns the repair's 0.3 ns setup
margin left no room for a pad. Run clean_07 was stopped after its tile, and the adopted form pads
the ready register's region up to the stream level and times the port in the flow's mode with
2.7 ns at most and a 1.0 ns minimum from the ideal edge, which stands for the mean at the fast
corner: +0.051 ns of hold at the tree stage.

grade_04 routed and extracted by the flow, with the region buffers (before the trials):

================================  ==============  ==============
Figure                            tree stage      routed
================================  ==============  ==============
``s_axis_tready`` from ``clk``    2.191 ns        1.917 ns
latest stream register            1.657 ns        1.518 ns
port registers from the mean      0.518 ns        0.420 ns
mean of the top's registers       1.954 ns        1.639 ns
tile ``clk`` pins                                 0.660 to 1.083 ns
================================  ==============  ==============

``signoff run --only timing`` on grade_04 (the tile of grade_02 as its macro) passed every
timing item: setup +0.059 ns (``u_phase/step_count[7]`` to tile 0's lane data gate), hold
+0.055 ns (``s_axis_tready``'s register to its pin, func and shift at the fast corner).

The release run clean_11 builds this form from a clean checkout (run clean_08, the first release run, is recorded in ``clean_08_first_release.rst``).
