Top 01: registers at the tile pins, and scan
============================================

The top had placed at +0.24 ns with a stand-in tile view, but global routing overflowed by 1,244,
mostly on ``lane_data`` wires. The placer had put some lane registers of tiles 1 and 3 beside the
stream pins, so their outputs crossed a tile to reach its pins. Inclusive regions for the lanes
had made global placement diverge (GPL-0305) and were taken out.

Change
------

``flow/sss_top/tile_registers.tcl`` now runs as ``PRE_GLOBAL_PLACE_SKIP_IO_TCL``. It finds every
flop whose output drives an input pin of one tile, gives it a target beside that pin (or at the
served end of the channel for a halo pin) and puts it on the nearest free row site, FIRM. The scan
stitch and both global placements then work around them, and ``flow/sss_top/global_place.tcl``
releases them after the placed check. No region or group is used, so the placer has nothing to
diverge on.

Scan came in at the same time: ``scan_replace.tcl`` after the floorplan and ``scan_stitch.tcl``
after the trial placement, with ``SSS_SCAN_LEVEL = top``.

::

    scan_replace: 2608 flops swapped to scan flops, 58 clock gates on scan_en
    [INFO FLW-0042] 588 registers placed beside the tile input pins they drive
    scan_stitch: 2608 flops in 8 chains, all on the rising edge of clk
    [INFO FLW-0043] 588 tile registers released for detailed placement

Run ``top_01a`` used the stand-in tile view (610.08 x 971.46 um) and the tile's older Liberty
view, which still has ``lane_first`` and no timing on ``scan_out``. The placed check therefore
stopped on 4 ``lane_first`` pins and 8 unconstrained ``SCD`` pins behind the tile chains, and the
run went on with the check left out. The registers landed where intended:

==================  =====  ======================  ====================
Group               Flops  x (um)                  y (um)
==================  =====  ======================  ====================
tile 0 lanes        68     422 to 576              1,244 to 1,274
tile 1 lanes        68     1,072 to 1,225          231 to 261
tile 2 lanes        68     1,722 to 1,875          1,244 to 1,274
tile 3 lanes        68     2,372 to 2,525          231 to 261
read data, each     64     beside the mem pins     SRAM to tile band
halo registers      60     channel ends            bands
==================  =====  ======================  ====================

Result
------

The lane registers now sit in their bays, but global routing got much worse (overflow 27,980
against 1,244), mostly from another cause.

::

    Metal2          121039         81111           67.01%             1 /  3 / 8425
    Metal3          245027        157275           64.19%            10 /  1 / 15869
    Metal4          298732        127548           42.70%             1 /  5 / 1957
    Metal5          411422        109600           26.64%             9 /  1 / 1729
    Total          1076220        475534           44.19%            21 / 10 / 27980
    [INFO GRT-0018] Total wirelength: 4373186 um

Of the 27,980 overflow, 15,490 lies over the tiles and 4,021 over the SRAMs, where the router had
no track left to go around. The nets are mostly the selector's: ``u_selector/g_lane[*].u_charge``,
``u_selector/u_list`` and the ``entry_candidate`` buses. The selector holds about 16,400 of the
top's 20,300 cells before repair. It does not fit in the east region, so the placer spreads it over the east
region and both the north and south bays, and its nets then have to cross from one half of the die
to the other through the 40 um channels. Nets of the lanes and of the SRAM wrappers
still appear in about 2,600 and 2,050 of the congested gcells, against about 16,000 for the
selector's named nets.

Run ``top_01b`` repeats ``top_01a`` without the register placement, to separate the two changes.
The register placement made routing worse, not better, and scan accounts for most of the rest:

========================  ===========  ===========  ===========
Figure                    stand-in,    top_01b      top_01a
                          no scan      scan         scan and
                                                    registers
========================  ===========  ===========  ===========
global route overflow     1,244        20,697       27,980
wirelength                2.73 m       4.16 m       4.37 m
gcells naming lane nets                325          2,597
gcells naming selector                 17,667       16,250
========================  ===========  ===========  ===========

The lane registers' own fan-in (the ``config_word`` and ``map_slice`` mux and its buffers) stays
beside the stream pins, so the long wire moves from the register's output to its input and gains
the repair buffers on the way. The scan links themselves are short (2,608 links, 0.21 m in all,
83 um on average), so the 1.4 m of wire that came with scan is not the chains. It is most likely
the placement that follows the stitch, which starts again from the centre with 30% more flop
area. That was not checked further.

Open
----

- Placing the registers alone is not enough. Their input mux has to go with them (place the cone
  of each lane register by script as well), or the registers have to be set after global
  placement and the rest placed again incrementally. Both are untried.
- The selector needs a home. It should sit in the east region and the bays next to it on one half
  of the die, or the east region must grow. Blocking one half for it (soft blockages over the
  north bays 0 and 2) is the next experiment.
- The flow mode times ``rst_n`` through the test-mode bypass of the reset register at the func
  budget, which no repair can meet (about -2 ns into each tile's ``rst_n``). Sign-off's func mode
  holds ``test_mode`` at 0 and does not see it.
