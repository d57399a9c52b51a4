CSARDAS-SSS interface
=====================

CSARDAS-SSS takes a 128 x 128 elevation map on an AXI4-Stream port at the west edge and returns up to eight ranked landing sites as 64-bit records on a valid/ready port at the east edge. Everything below is seen at the ports of ``sss_top``, which has one clock (``clk``, 125 MHz from release 2.0) and one synchronous reset (``rst_n``). The algorithm that turns a map into records is given in the specification (section "Function"), and the reference model in ``model/`` follows it bit for bit.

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

A beat is accepted at a rising edge of ``clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tvalid`` may go low between any two beats, inside a packet too, and the block never depends on how long the gap is.

``s_axis_tready`` is the output of a register whose D input does not depend on ``s_axis_tvalid``. Every accepted beat goes into an input register and is taken from it in the next cycle unless a hold is in force. When taking a beat starts a hold, ``s_axis_tready`` falls one cycle late, so one more beat can be accepted. That beat waits in the input register and is taken in the first cycle after the hold ends.

In the rules below, edge ``e`` is the rising edge that ends the cycle in which the block takes the named beat from its input register. ``s_axis_tready`` is low in these cases and high otherwise:

- Reset. It is low as given in section "Reset".
- End of a map. After the last beat of a map, it falls at edge ``e`` and rises at edge ``max(e, T) + SSS_MAP_STEPS - 2047``, which starts step ``SSS_MAP_STEPS - 1`` of that map in the tiles. ``T`` is the edge at which the last record before this map's own is taken, of a map or of a malformed packet, or 0 when none is waiting, because the drain that ends in that step waits for it. With no record waiting and ``SSS_MAP_STEPS`` at 4,362, the rise comes at edge ``e + 2315``. ``site_ready`` held low thus also holds the stream.
- First beat of a configuration packet. It is low in the cycle after edge ``e``. From then until the second beat is accepted, it is high in every other cycle. It is also low in the cycle after the edge that accepts the second beat, well formed or not.
- Second beat of a configuration packet. When the beat is well formed, it is low for two cycles from the edge at which the beat was accepted, while the tiles load configuration words 0, 1 and 2.
- Last beat of a malformed packet. It falls at edge ``e`` and stays low until the error record is loaded into the site record register, and rises at the edge at which ``site_valid`` rises with that record.

With ``s_axis_tvalid`` high throughout, the two beats of a configuration packet are accepted at consecutive edges and ``s_axis_tready`` is then low for two cycles, and the 2,048 beats of a map are accepted at consecutive edges.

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
0      75:72      site_count            records wanted, 0 to 15 (0 and above 8 mean 8)
1      8i+7:8i    safety[i], i = 0..15  score for a distance bin d >> 4
=====  =========  ====================  ===============================================

Bits 39, 47 and 127:76 of beat 0 are reserved and ignored. A second configuration packet before a map replaces the first. A malformed configuration packet leaves the configuration before it, if any, in force.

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

A packet is malformed when it breaks one of these rules. The rule's code goes into the ``cause`` field of its error record (section "Site records").

====  ==========================================================================================
Code  Rule broken
====  ==========================================================================================
1     a configuration packet has ``s_axis_tlast`` on its first beat
2     a configuration packet has ``s_axis_tlast`` missing on its second beat
3     the second beat of a configuration packet has ``s_axis_tuser`` low
4     a map packet has no valid configuration packet since the last map packet (or since reset)
5     a map packet has ``s_axis_tlast`` before beat 2,048
6     a map packet has ``s_axis_tlast`` missing on beat 2,048
7     a map packet has ``s_axis_tuser`` high on a beat after the first
====  ==========================================================================================

The block accepts and drops the rest of a malformed packet up to its ``s_axis_tlast``. It sets ``status_error`` by the second cycle after the beat that shows the fault, abandons the map (a map packet consumes its configuration even when it is malformed), and sends exactly one error record once the packet has ended. The record is offered at the edge after the later of edge ``e`` of the packet's last beat (section "Stream transfers") and the take of the record before it. A malformed packet that follows a map does not disturb that map's records, which leave first.

The cause is decided by the first beat of the packet that breaks a rule. Faults on the dropped rest of the packet do not change it. When that beat breaks more than one rule, the lowest of their codes is given. For example:

- the second beat of a configuration packet with ``s_axis_tuser`` low and no ``s_axis_tlast`` gives 2;
- the first beat of a map packet with no valid configuration and ``s_axis_tlast`` high gives 4, and with a valid configuration it gives 5;
- a map beat after the first and before beat 2,048 with ``s_axis_tuser`` and ``s_axis_tlast`` both high gives 5;
- beat 2,048 of a map with ``s_axis_tuser`` high and no ``s_axis_tlast`` gives 6.

Because the first beat decides the kind of a packet, a beat with ``s_axis_tuser`` low that follows the first beat of a configuration packet is judged as its second beat (code 2 or 3) and never starts a map.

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
35       adjusted    the map's ``site_count`` was 0 or above 8
47:40    sequence    number of the map's outcome since reset, modulo 256
50:48    cause       code of the rule broken (error records)
=======  ==========  ====================================================

All other bits are 0. A no-site or error record has score and pick 0, and a site or no-site record has cause 0. Each map packet, and each malformed packet, gives one outcome: one to eight site records (the last with ``last`` set), or one record with ``no_site`` and ``last`` set, or one record with ``error`` and ``last`` set. The sequence number starts at 0 after reset and counts outcomes.

The ``site_count`` of the configuration in force for a map sets the largest number of picks, ``n``, and the ``adjusted`` bit of the map's records:

==============  ==================  ============
``site_count``  ``n``               ``adjusted``
==============  ==================  ============
0               8                   1
1 to 8          ``site_count``      0
9 to 15         8                   1
==============  ==================  ============

A map gives ``n`` site records, or fewer when no remaining candidate has a working score above 0 (specification, section "Picks"). A map with no candidate above 0 gives one no-site record, whatever its ``site_count``. Every site and no-site record of the map carries its ``adjusted`` value, and an error record always has bit 35 low.

The cause code came with release 1.2. Releases 1.0 and 1.1 send 0 in bits 50:48 of every record, error records included, and no other port behaves differently between them and later releases.

The ``adjusted`` bit and the eight picks for a ``site_count`` of 0 came with release 2.2. Releases up to 2.1 send 0 in bit 35 of every record and make no pick for a ``site_count`` of 0, so such a map gives one record with ``no_site`` and ``last`` set. Nothing else at the ports differs between them and later releases, so a reader that ignores bit 35 sees a difference only for a ``site_count`` of 0.

Timing
------

With ``s_axis_tvalid`` high throughout a map and ``site_ready`` high, the map's 2,048 beats are accepted in 2,048 consecutive cycles. The records of a map leave within these bounds:

- the last record of a map is taken at most 2,600 cycles after the later of the map's last beat and ``T`` (section "Stream transfers"), with ``site_ready`` high from then on, whatever the gaps in ``s_axis_tvalid`` before that beat;
- a map's first record is offered within 28 cycles of the rise of ``s_axis_tready`` after the map, and each later record within 14 cycles of the take of the record before it.

The stream is held off after a map's last beat until that map's backward pass ends, so a new configuration and map can then stream in while the selector is still picking. A map's backward pass starts only once every record before it has been taken. ``site_ready`` held low therefore stalls the block and never mixes two maps' candidates.

Status
------

``status_busy`` is registered, so it rises at the edge after the one that accepts the first beat of a packet and, with nothing else in progress, falls at the edge after the one that takes the last record. It is also high while a valid configuration waits for its map, and whenever a map is in the tiles or the selector. It is low when the block is idle, holds no configuration and no record waits. ``status_error`` is set as given above and cleared only by reset.

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk`` and must be held low for at least 8 cycles. It may be high for any number of cycles between two resets. It passes through two registers in the top, and each tile registers it once more.

If ``rst_n`` is sampled low at edge ``n``:

- ``s_axis_tready`` is low from edge ``n + 1``. It is cleared through its D input rather than a reset pin, which keeps its fall inside the timed output budget.
- The reset of the top's logic is asserted after edge ``n + 1`` and that of the tiles after edge ``n + 2``, so no beat is accepted while any logic behind the port is in reset. ``site_valid``, ``status_busy`` and ``status_error`` are low from edge ``n + 2``.
- The map in progress, its candidates and any waiting record are discarded, and no record is sent for them.
- The configuration is discarded, so the next map needs a configuration packet.
- The sequence number returns to 0.
- The first beat accepted after reset starts a packet.

If ``rst_n`` is then sampled high at edge ``m``, the top's logic leaves reset after edge ``m + 1`` and the tiles after edge ``m + 2``. ``s_axis_tready`` rises at edge ``m + 4``, so a beat offered in the first cycle after reset is accepted at edge ``m + 5``. The SRAM contents are not cleared and are never read before they are written.

Test mode
---------

With ``test_mode`` high, ``rst_n`` low clears every flop that has a reset at once, and ``s_axis_tready`` at the next rising edge. ``rst_n`` is held high during scan shift. Before functional use after test mode, ``test_mode`` and ``scan_en`` are held low and a reset is applied as in section "Reset". The scan chains and their timing are given in the specification (section "Scan").
