CSARDAS-SSS interface
=====================

CSARDAS-SSS takes a 128 x 128 elevation map on an AXI4-Stream port at the west edge and returns up to eight ranked landing sites as 64-bit records on a valid/ready port at the east edge. Everything below is seen at the ports of ``sss_top``, which has one clock (``clk``, 115 MHz) and one synchronous reset (``rst_n``). The algorithm that turns a map into records is given in the specification (section "Function"), and the reference model in ``model/`` follows it bit for bit.

Ports
-----

=================  ===  ====  =====  ==================================================
Port               Dir  Bits  Edge   Use
=================  ===  ====  =====  ==================================================
clk                in   1     south  clock, rising edge
rst_n              in   1     south  synchronous reset, active low
s_axis_tdata       in   128   west   map or configuration beat
s_axis_tuser       in   1     west   high on every beat of a configuration packet
s_axis_tlast       in   1     west   last beat of a packet
s_axis_tvalid      in   1     west   beat offered
s_axis_tready      out  1     west   beat accepted when high with ``s_axis_tvalid``
site_data          out  64    east   site record
site_valid         out  1     east   record offered
site_ready         in   1     east   record taken when high with ``site_valid``
status_busy        out  1     east   a packet, map or record is in progress
status_error       out  1     east   a malformed packet was seen since reset (sticky)
test_mode          in   1     south  0 in functional mode, 1 in scan test
scan_en            in   1     south  scan shift enable
scan_in            in   8     south  scan chain inputs
scan_out           out  8     south  scan chain outputs
=================  ===  ====  =====  ==================================================

In functional mode ``test_mode`` and ``scan_en`` are held low. Every output is driven from a register.

Stream transfers
----------------

A beat is transferred in a cycle where ``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tvalid`` may go low between any two beats, inside a packet too, and the block never depends on how long the gap is. The block drives ``s_axis_tready`` low only in these cases:

- during reset, and for 4 cycles after ``rst_n`` rises;
- from the cycle after the last beat of a map until that map's backward pass has ended;
- for up to 4 cycles after the last beat of a configuration packet, while the tiles load it;
- while an error record waits to be loaded into the record register.

Otherwise ``s_axis_tready`` is high. ``s_axis_tready`` does not depend combinationally on ``s_axis_tvalid``.

Packets
-------

The stream carries pairs of packets: a configuration packet with ``s_axis_tuser`` high, then a map packet with ``s_axis_tuser`` low. A packet ends with the beat that has ``s_axis_tlast`` high, and the first beat after it starts the next packet. Its first beat decides its kind.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Exactly two beats, ``s_axis_tuser`` high on both and ``s_axis_tlast`` high on the second only.

=====  =========  ====================  ===============================================
Beat   Bits       Field                 Meaning
=====  =========  ====================  ===============================================
0      15:0       slope_threshold       hazard when the Sobel slope exceeds it
0      31:16      roughness_threshold   hazard when max minus min of 3 x 3 exceeds it
0      38:32      aim_row               aim point row, 0 to 127
0      46:40      aim_col               aim point column, 0 to 127
0      55:48      fuel_coef             fuel cost coefficient
0      63:56      divert_coef           divert cost coefficient between picks
0      71:64      exclusion_radius      radius R in cells, 0 to 255
0      75:72      site_count            records wanted, 0 to 15 (above 8 means 8)
1      8i+7:8i    safety[i], i = 0..15  score for a distance bin d >> 4
=====  =========  ====================  ===============================================

Bits 39, 47 and 127:76 of beat 0 are reserved and ignored. A second configuration packet before a map replaces the first.

Map packet
~~~~~~~~~~

Exactly 2,048 beats, ``s_axis_tuser`` low on every beat and ``s_axis_tlast`` high on the last only. Beat ``b`` carries row ``r = b / 16`` and pair ``k = b mod 16``. Each of the four strips ``t`` (columns 32t to 32t+31) gets one column pair per beat:

===================  =============================
Bits                 Cell
===================  =============================
32t+15 : 32t         elevation of (r, 32t + 2k)
32t+31 : 32t+16      elevation of (r, 32t + 2k + 1)
===================  =============================

Elevation is unsigned with a 1 cm LSB. The value 0xFFFF means no data.

Malformed packets
~~~~~~~~~~~~~~~~~

A packet is malformed when any of these holds:

- a configuration packet whose ``s_axis_tlast`` comes on its first beat, or is missing on its second, or whose second beat has ``s_axis_tuser`` low;
- a map packet with no valid configuration packet since the last map packet (or since reset);
- a map packet with ``s_axis_tlast`` before beat 2,048 or missing on beat 2,048, or with ``s_axis_tuser`` high on any beat after the first.

The block accepts and drops the rest of a malformed packet up to its ``s_axis_tlast``. It sets ``status_error`` by the second cycle after the beat that shows the fault, abandons the map (a map packet consumes its configuration even when it is malformed), and sends exactly one error record once the packet has ended. A malformed packet that follows a map does not disturb that map's records, which leave first.

Site records
------------

A record is transferred in a cycle where ``site_valid`` and ``site_ready`` are both high. ``site_valid`` stays high and ``site_data`` stays stable until the record is taken. ``site_ready`` may be held low for any time. Records leave in the order of their maps and, within a map, in pick order.

=======  ==========  ====================================================
Bits     Field       Meaning
=======  ==========  ====================================================
6:0      row         site row (0 for no-site and error records)
14:8     col         site column (0 for no-site and error records)
23:16    score       candidate score when picked, after earlier charges
26:24    pick        pick index, 0 to 7
32       last        last record of the map
33       no_site     the map gave no pick
34       error       the packet was malformed and its map abandoned
47:40    sequence    number of the map's outcome since reset, modulo 256
=======  ==========  ====================================================

All other bits are 0. Each map packet, and each malformed packet, gives one outcome: one to eight site records (the last with ``last`` set), or one record with ``no_site`` and ``last`` set, or one record with ``error`` and ``last`` set. The sequence number starts at 0 after reset and counts outcomes.

Timing
------

With ``s_axis_tvalid`` high throughout a map and ``site_ready`` high:

- a map's 2,048 beats are accepted in 2,048 consecutive cycles;
- the last record of a map is taken at most 2,600 cycles after the map's last beat.

The stream is held off after a map's last beat until that map's backward pass ends, so a new configuration and map can then stream in while the selector is still picking. A map's backward pass starts only once every record of the map before it has been taken. ``site_ready`` held low therefore stalls the block and never mixes two maps' candidates.

Status
------

``status_busy`` is high from the first accepted beat of a packet until the last record of its outcome has been taken, and whenever a map is in the tiles or the selector. It is low when the block is idle and no record waits. ``status_error`` is set as given above and cleared only by reset.

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk``. It must be held low for at least 8 cycles. While it is low and for 4 cycles after it rises:

- ``s_axis_tready`` and ``site_valid`` are low, and ``status_busy`` and ``status_error`` are low;
- the map in progress, its candidates and any waiting record are discarded, and no record is sent for them;
- the configuration is discarded, so the next map needs a configuration packet;
- the sequence number returns to 0.

If ``rst_n`` is sampled low at rising edge n, ``s_axis_tready`` is low from edge n+1 on. The top's logic enters reset at edge n+2 and the tiles at edge n+3, so no beat is accepted while any logic behind the port is in reset. ``s_axis_tready`` is cleared through its D input rather than its reset pin, which keeps its fall inside the timed output budget. A beat offered in the first cycle after reset is accepted once ``s_axis_tready`` rises. The SRAM contents are not cleared and are never read before they are written.

Test mode
---------

With ``test_mode`` high the reset registers are bypassed, so ``rst_n`` drives the reset of every flop directly. ``rst_n`` is held high during scan shift. The scan chains and their timing are given in the specification (section "Scan").
