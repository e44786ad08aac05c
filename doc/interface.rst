======================================
Channel Estimator Interface Datasheet
======================================

1. Overview
===========

``chest_top`` receives DMRS pilot blocks from the receive FFT, descrambles
them, separates the CDM ports, denoises each antenna's estimate in the delay
domain and delivers tagged segments of 512 estimates to the MIMO detector.
Eight copies of the partition ``chest_tile`` (``u_tile_0`` to ``u_tile_7``)
do the delay-domain work. Tile ``t`` serves the antennas ``a`` with
``a mod 8 = t`` and knows them by the local index ``a >> 3``.

All ports are synchronous to ``clk`` except the AXI4-Lite ports, which are
synchronous to ``axi_clk``. Both resets are synchronous and active low.

2. Top-Level Ports
==================

2.1 Port List
-------------

The following table lists every port of ``chest_top``.

===================  ====  =====  ==========================================
Port                 Dir   Width  Description
===================  ====  =====  ==========================================
``clk``              in    1      Core clock, 941 ps
``rst_n``            in    1      Core reset, active low
``axi_clk_en``       in    1      Enable of the ``axi_clk`` clock gate
``pilot_valid``      in    1      Pilot beat valid
``pilot_ready``      out   1      Pilot beat accepted
``pilot_data``       in    256    Eight pilot REs
``pilot_first``      in    1      First beat of a block, header valid
``pilot_last``       in    1      Last beat of a block
``pilot_user``       in    30     Block header
``det_valid``        out   1      Detector beat valid
``det_ready``        in    1      Detector beat accepted
``det_data``         out   256    Eight channel estimates
``det_last``         out   1      Last beat of a segment
``det_user``         out   47     Segment tag and noise floor
``s_axi_aresetn``    in    1      AXI4-Lite reset, active low
``s_axi_awvalid``    in    1      Write address valid
``s_axi_awready``    out   1      Write address ready
``s_axi_awaddr``     in    8      Write byte address
``s_axi_wvalid``     in    1      Write data valid
``s_axi_wready``     out   1      Write data ready
``s_axi_wdata``      in    32     Write data
``s_axi_wstrb``      in    4      Write byte strobes
``s_axi_bvalid``     out   1      Write response valid
``s_axi_bready``     in    1      Write response ready
``s_axi_bresp``      out   2      Write response, always OKAY
``s_axi_arvalid``    in    1      Read address valid
``s_axi_arready``    out   1      Read address ready
``s_axi_araddr``     in    8      Read byte address
``s_axi_rvalid``     out   1      Read data valid
``s_axi_rready``     in    1      Read data ready
``s_axi_rdata``      out   32     Read data
``s_axi_rresp``      out   2      Read response, always OKAY
``scan_en``          in    1      Scan shift enable
``test_mode``        in    1      Test mode, opens every clock gate
``scan_in``          in    8      Scan chain inputs
``scan_out``         out   8      Scan chain outputs
===================  ====  =====  ==========================================

Every stream follows the valid/ready rules of AMBA AXI4-Stream. A beat is
transferred in a cycle in which valid and ready are both high. Once valid is
high, the source holds it and the data and sideband signals stable until the
transfer.

2.2 Port Timing
---------------

The budgets of the following table count from the mean arrival of ``clk``
at the registers of ``chest_top``. An input changes no earlier than the
minimum and settles no later than the maximum after that edge. An output is
captured outside at the stated time before the next edge.

==================================  ========  =========  ========  =========
Ports                               In min    In max     Out min   Out max
==================================  ========  =========  ========  =========
``pilot_*`` except ``pilot_ready``  0 ps      400 ps
``pilot_ready``                                          0 ps      400 ps
``det_*`` except ``det_ready``                           0 ps      470 ps
``det_ready``                       0 ps      470 ps
``s_axi_*``, on ``axi_clk``         0 ps      1,000 ps   0 ps      1,000 ps
``rst_n``                           0 ps      400 ps
``axi_clk_en``                      0 ps      400 ps
``scan_en``, ``test_mode``          0 ps      400 ps
``scan_in``, ``scan_out``           0 ps      4,000 ps   0 ps      4,000 ps
==================================  ========  =========  ========  =========

``axi_clk_en`` feeds the enable latch of the clock gate that makes
``axi_clk``. Its minimum of 0 ps is met because the gate is placed at the
root of the ``clk`` tree, so its clock pin sees the edge before the mean
arrival. Clock-gating hold on that pin is checked at the slow and fast
corners. Scan budgets apply in the ``shift`` mode, on the 8 ns scan clock.

3. Pilot Stream
===============

3.1 Block Format
----------------

A pilot block is 128 beats. It carries 1,024 pilot REs of one antenna, one
CDM group and one DMRS symbol. The eight REs of a beat are held as follows.

==============================  ==========================================
Bits of ``pilot_data``          Content
==============================  ==========================================
``[32j+15:32j]``                RE ``j`` in-phase part, signed 16 bits
``[32j+31:32j+16]``             RE ``j`` quadrature part, signed 16 bits
==============================  ==========================================

RE ``j`` of beat ``b`` is the pilot RE with index ``m = first_re + 8b + j``
in the DMRS sequence of its CDM group. The index ``m`` is the sequence index
of 3GPP TS 38.211 (Release 16, V16.6.0), clause 6.4.1.1.3, where RE ``m``
carries ``r(m)`` and the OCC weight ``w_f(m mod 2)``.

The header is valid with ``pilot_first`` and is laid out as in the following
table.

======================  =========  ==========================================
Bits of ``pilot_user``  Field      Range
======================  =========  ==========================================
``[5:0]``               antenna    0 to 63
``[7:6]``               cdm_group  0 to 2 (lambda)
``[8]``                 occ        0 for ``w_f = (+1, +1)``, 1 for ``(+1, -1)``
``[9]``                 n_scid     0 or 1
``[14:10]``             slot       0 to 19 (slot in the frame)
``[18:15]``             symbol     0 to 13 (symbol in the slot)
``[29:19]``             first_re   even, 0 to 1,024
======================  =========  ==========================================

The DMRS port that a block produces is its CDM group and OCC code. The
upstream sends a CDM group once for each port that it is to produce.

3.2 Carrier Edges
-----------------

A CDM group whose RE count ``N`` is not a multiple of 1,024 is sent in
overlapping blocks. Every block holds 1,024 REs. The last block starts at
``first_re = N - 1,024``, so it repeats REs of the block before it. For
example, a 100 MHz carrier at 30 kHz has 273 resource blocks and ``N =
1,638`` with type 1 DMRS, sent as blocks at ``first_re`` 0 and 614. The
detector discards the repeated estimates by the first RE of the tag. A
partial block is never padded by the upstream.

3.3 Framing
-----------

``pilot_ingress`` frames every block to exactly 128 beats. A block is good
when its header is in range and ``pilot_last`` is high on beat 127 and on no
other beat. Any other block is flagged, and the cases are handled as in the
following table.

=======================================  ======================================
Event                                    Outcome
=======================================  ======================================
``pilot_last`` on beat ``k < 127``       Beats ``k+1`` to 127 are zero, and
                                         the block is flagged
``pilot_first`` on beat ``k``, 0<k<128   The open block ends with zero beats
                                         and is flagged, and the beat starts
                                         a new block once
                                         ``CTRL.configured`` is set
``pilot_last`` low on beat 127           The block ends at 128 beats and is
                                         flagged
Beats after beat 127, no ``first``       Accepted and dropped
Beat with ``first`` low, no block open   Accepted and dropped while
                                         ``CTRL.configured`` is set.
                                         Otherwise it waits
Header out of range                      Flagged
=======================================  ======================================

Inserted zero beats are made inside the block while ``pilot_ready`` is low.
A flagged block is descrambled with its header fields as received. It is
processed without the profile (section 5.3), leaves with the error bit of
its tag set, and is counted in ``ERRORS``.

3.4 Ready Behaviour
-------------------

``pilot_ready`` is a register output. It is low during ``rst_n``, and low
while the register file's ``CTRL.configured`` bit is clear, except that a
block that has started is completed. At a block start, ``pilot_ready`` stays
low while the Gold sequence generator is loaded for the offered header. The
first beat of a block is transferred at most 32 cycles after it is offered
with ``pilot_valid`` and ``pilot_first`` high, provided that the target
tile's link is ready, the block before it ended on its own beat 127 or by
``pilot_last``, and the zero beats of every earlier block have been sent. After a block closed by ``pilot_first``, the padding and
the held first beat come first, so that wait can be longer. The latency from a transfer to the tile's input
register is six cycles for tiles 4 to 7 and five for tiles 0 to 3.

3.5 Block Order
---------------

Throughput is specified for blocks sent with the antenna innermost: for each
symbol, segment and port, antennas 0 to 63 in order. Tile ``t`` then
receives one block in every eight, and all tiles work in parallel. In any
other order the input stalls whenever the next block's tile has no free
bank. Blocks are never lost or reordered within a tile, and the design does
not deadlock in any order.

4. Detector Stream
==================

4.1 Segment Format
------------------

A segment is 64 beats of ``det_data`` holding the 512 estimates of one
block. Estimate ``i`` is the port's channel estimate for the RE pair
``first_re + 2i`` and ``first_re + 2i + 1``. The estimates of a beat are held
as follows.

==============================  ==========================================
Bits of ``det_data``            Content
==============================  ==========================================
``[32j+15:32j]``                Estimate ``8d + j`` in-phase, signed 16 bits
``[32j+31:32j+16]``             Estimate ``8d + j`` quadrature, signed 16 bits
==============================  ==========================================

``det_last`` is high on beat 63. ``det_user`` is constant over a segment and
holds the fields of the following table.

=====================  ==========================================
Bits of ``det_user``   Field
=====================  ==========================================
``[29:0]``             The block header, as in ``pilot_user``
``[30]``               error: the block was flagged
``[46:31]``            Noise floor, in the float format of 5.4
=====================  ==========================================

4.2 Order and Latency
---------------------

``result_collector`` grants one tile at a time for a whole segment, in
round-robin order among the tiles with a segment ready. The order of
segments from different tiles is free. Segments of one tile leave in the
order in which their blocks arrived. With an idle collector, the first beat
of a segment appears at ``det_valid`` at most five cycles after the first
link beat is captured in the tile's output register.

A tile sends one link beat a cycle, and the collector packs two into each
``det_data`` beat. While ``det_ready`` stays high, the beats of a segment
therefore follow one every two cycles, and the last beat is transferred at
most 126 cycles after the first. A first beat that waited behind a held beat
of the segment before can be transferred one cycle early, and the span is
then 127 cycles.

5. Processing
=============

5.1 Descrambling
----------------

The pilot sequence is ``r(m) = (1 - 2c(2m))/sqrt(2) + j(1 - 2c(2m+1))/sqrt(2)``
with ``c(n)`` the Gold sequence of TS 38.211 clause 5.2.1 (``N_C = 1600``).
Its initial value for a block is, with the clause 6.4.1.1.1.1 form for the
configured ``dmrs-Uplink-r16``:

``c_init = (2^17 (14 slot + symbol + 1)(2 N_ID + 1) + 2^17 floor(lambda/2) + 2 N_ID + n) mod 2^31``

where ``lambda`` is the block's CDM group, ``n`` is ``1 - n_scid`` for
``lambda = 1`` and ``n_scid`` otherwise, and ``N_ID`` is register ``NID0``
for ``n = 0`` and ``NID1`` for ``n = 1``. ``N_ID`` is read between the offer
of the block's first beat and the cycle after its transfer. A write of
``NID0`` or ``NID1`` in that window may or may not apply to the block. A
block whose first beat ended the block before it while ``CTRL.configured``
was clear reads ``N_ID`` when ``configured`` is set again (section 3.3).

5.2 CDM Separation
------------------

Each OCC pair of REs ``m = first_re + 2i + k`` (``k`` = 0, 1) gives one
estimate. With ``a_k = 1 - 2c(2m)``, ``b_k = 1 - 2c(2m+1)``, ``w_0 = 1``,
``w_1 = 1`` for OCC 0 and ``-1`` for OCC 1, and the RE ``y_k``:

``S_I = sum_k w_k (a_k Re y_k + b_k Im y_k)``

``S_Q = sum_k w_k (a_k Im y_k - b_k Re y_k)``

``h = sat16((S * 23170 + 2^15) >> 16)`` for each part, where ``>>`` is an
arithmetic shift and ``sat16`` limits to -32,768 and 32,767. The constant is
``1/(2 sqrt 2)`` in 16 fractional bits and carries both the pilot's
``1/sqrt(2)`` and the OCC's ``1/2``.

5.3 Tile Processing
-------------------

A tile processes a segment ``x[n]``, ``n`` = 0 to 511, as follows. All
shifts are arithmetic, and ``sat16`` limits to 16 bits.

1. Window. For ``n < 16`` and ``n > 495`` each part is multiplied,
   ``(x WIN[e] + 2^14) >> 15``, with ``e = n`` or ``511 - n`` and
   ``WIN[e] = round(32768 (0.25 + 0.375 (1 - cos(pi (e + 0.5) / 16))))``.
2. Inverse DFT. Nine decimation-in-frequency passes, ``p`` = 0 to 8, span
   ``s = 256 >> p``. For each ``i`` with bit ``s`` of ``i`` clear, ``a =
   x[i]``, ``b = x[i+s]``, twiddle index ``k = (i mod s) << p``, ``W =
   (TWC[k], +TWS[k])``:
   ``x[i] = (a + b + r) >> 1`` with ``r = ((a + b) >> 1) & 1`` for each
   part, which rounds halves to even, and ``x[i+s] = sat16((d W + 2^14) >>
   15)`` with ``d = a - b`` and the complex product formed before the shift.
   Rounding halves upward in the sum branch would add a bias that collects
   in tap 0 and returns as an offset of every estimate.
   ``TWC[k] = round(16384 cos(2 pi k / 512))``, ``TWS[k] = round(16384 sin(2
   pi k / 512))``. Tap ``q`` is then held at ``x[bitrev9(q)]``.
3. Tap power. ``pw[q] = re^2 + im^2``, an unsigned 32-bit value.
4. Profile. Power values are held in a fixed-point form ``F`` with 11
   fractional bits (``pw_F = pw << 11``). For antenna ``a`` of an unflagged
   segment, with the stored profile ``P`` of the tap, ``P_new = pw_F`` if the
   antenna's valid flag is clear and ``P_new = P + ((pw_F - P + h) >> shift)``
   otherwise, where ``h = 2^(shift-1)`` for ``shift > 0`` and 0 for ``shift =
   0``. ``P_new`` is stored in the float format of 5.4 and ``Q[q] =
   decode(encode(P_new))``. The valid flag is set when the sweep ends.
5. Floor and threshold. ``floor_0 = (sum of Q[q]) >> 9``. For pass ``i`` = 1
   to ``passes``, ``T = (floor_{i-1} thr) >> 4``, tap ``q`` is kept when
   ``Q[q] > T``, and ``floor_i`` is the sum of ``Q`` over the rejected taps
   divided by their count, truncated, or ``floor_{i-1}`` when none is
   rejected. With ``passes = 0`` every tap is kept. The reported floor is
   ``encode(floor_passes)``.
6. Widening. Tap ``q`` survives when a kept tap lies within ``neighbours``
   of it, counted cyclically modulo 512.
7. Forward DFT. Rejected taps are set to zero. Nine decimation-in-time
   passes, ``p`` = 0 to 8, span ``s = 1 << p``, ``a = x[i]``, ``b = x[i+s]``,
   ``k = (i mod s) << (8 - p)``, ``W = (TWC[k], -TWS[k])``: ``t = (b W +
   2^13) >> 14`` for each part, ``x[i] = sat16(a + t)``, ``x[i+s] = sat16(a -
   t)``.
8. Unwindow. For ``n < 16`` and ``n > 495`` each part becomes ``sat16((x
   UNW[e] + 2^12) >> 13)`` with ``UNW[e] = round(2^28 / WIN[e])``.

A flagged segment reads and writes no profile and keeps every tap, and its
reported floor is 0. ``shift``, ``thr``, ``neighbours`` and ``passes`` are
the tile's ``cfg_*`` values sampled when the segment's processing starts.
With ``passes = 0`` the widening step is skipped, so the segment takes the
same number of cycles for every value of ``neighbours``.

5.4 Power Float Format
----------------------

Profile values and the noise floor are unsigned 16-bit floats with a 5-bit
exponent ``e`` in bits 15 to 11 and an 11-bit mantissa ``f``. The value in
the fixed-point form ``F`` is ``f`` for ``e = 0`` and ``(2048 + f) << (e -
1)`` otherwise, so one unit of ``F`` is ``2^-11``. ``encode`` rounds to the
nearest value, halves upward, and saturates at ``e = 31``, ``f = 2047``.

6. Register Map
===============

6.1 Access
----------

Registers are 32 bits wide at word-aligned byte addresses. Byte strobes are
honoured, the two low address bits are ignored, and every response is OKAY.
A read of an unmapped address returns 0, and a write to it or to a read-only
register has no effect. ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are low during ``s_axi_aresetn``. A write address and its
data may arrive in either order or together. One transaction of each kind is
served at a time.

6.2 Registers
-------------

The following table lists the registers. ``RW`` registers are cleared by
``s_axi_aresetn``, counters and pending bits by ``rst_n``. Bits outside the
listed fields read as 0, and writes to them have no effect.

=======  ============  ======  ==========  ===================================
Offset   Name          Access  Reset       Content
=======  ============  ======  ==========  ===================================
0x00     ``ID``        RO      0x43480100  Block identifier and version
0x04     ``CTRL``      RW      0           [0] configured
0x08     ``NID0``      RW      0           [15:0] ``N_ID`` for ``n = 0``
0x0C     ``NID1``      RW      0           [15:0] ``N_ID`` for ``n = 1``
0x10     ``TILECFG``   RW      0x00031440  [7:0] thr, unsigned 4.4;
                                           [11:8] shift; [14:12] neighbours;
                                           [17:16] passes
0x14     ``CLEAR0``    W1S/RO  0           Profile clear of antennas 0 to 31;
                                           reads the pending bits
0x18     ``CLEAR1``    W1S/RO  0           Antennas 32 to 63, as ``CLEAR0``
0x1C     ``STATUS``    RO      0           [7:0] tile busy
0x20     ``BLOCKS``    RO      0           Blocks accepted, wraps
0x24     ``ERRORS``    RO      0           Flagged blocks, wraps
0x28     ``SEGMENTS``  RO      0           Segments sent to the detector, wraps
=======  ============  ======  ==========  ===================================

Software writes ``NID0``, ``NID1`` and ``TILECFG`` and then sets
``CTRL.configured``. While ``configured`` is set, the tiles' ``cfg_*`` bus
follows ``TILECFG``. While it is clear, the bus holds its last value and no
new block starts.

A block is counted in ``BLOCKS``, and in ``ERRORS`` if flagged, when it
ends, after any zero beats. A segment is counted in ``SEGMENTS`` when its
last beat is transferred. Bit ``t`` of ``STATUS`` is set while tile ``t``
holds any part of a block or segment, from its first link beat until its
last link beat has been sent.

6.3 Profile Clear
-----------------

Writing 1 to bit ``a`` of ``CLEARn`` sets the pending bit of antenna ``a``.
The pending bit is held on the tile's ``cfg_clear`` until the tile
acknowledges on ``sts_clear_ack``, and is then cleared. The tile applies the
clear in a cycle in which no profile update runs, so it takes effect before
the next update of that antenna. A clear that arrives during an update is
applied when the update ends, and is never lost or repeated. A clear written
while ``rst_n`` is low has no effect.

7. Resets
=========

7.1 Reset Lengths
-----------------

``rst_n`` must be low for at least 16 ``clk`` cycles, and ``s_axi_aresetn``
for at least 16 ``axi_clk`` cycles, with ``axi_clk_en`` running. ``rst_n``
may change in any ``clk`` cycle. ``s_axi_aresetn`` changes only after an
``axi_clk`` edge, within the ``s_axi_*`` budget of section 2.2. Either reset
may be asserted again in any cycle after its release.

A reset acts at the first rising edge at which it is sampled low. From that
edge until the edge after its release, every ready and valid output of its
domain is low. A transfer completed at the first edge is lost with the rest
of the state.

7.2 Reset of One Domain
-----------------------

The following table gives the effect of each reset alone.

=======================  ====================================================
Reset                    Effect
=======================  ====================================================
``rst_n`` alone          Clears the front end, links, stations, collector,
                         tiles, profile valid flags, pending clears and
                         counters. Blocks and segments in flight are lost.
                         ``pilot_ready`` and ``det_valid`` are low. AXI4-Lite
                         accesses complete, and reads of counters and status
                         return their reset values.
``s_axi_aresetn`` alone  Clears the AXI4-Lite interface and the ``RW``
                         registers, so ``configured`` clears and no new block
                         starts. A block in progress completes. The tiles'
                         ``cfg_*`` bus holds its last value, and pending
                         clears stay and complete.
Both                     Both of the above
=======================  ====================================================

Where requests meet, the outcome is as in the following table.

==============================================  ============================
Case                                            Outcome
==============================================  ============================
``TILECFG`` written while a segment runs        Takes effect from the next
                                                segment start of each tile;
                                                whether a segment starting
                                                within 4 cycles after the
                                                write's response
                                                (``s_axi_bvalid``) rises
                                                sees it is free
Clear while that antenna's update runs          Applied after the update
Clear and a new segment of that antenna         The segment's update sees no
together                                        profile
AXI access while ``rst_n`` is low               Completes normally
Two tiles ready in one cycle                    Round-robin from the last
                                                granted tile
==============================================  ============================

8. Tile Ports
=============

8.1 Port List
-------------

The following table lists every port of ``chest_tile``.

=====================  ====  =====  ==========================================
Port                   Dir   Width  Description
=====================  ====  =====  ==========================================
``clk``                in    1      Core clock
``rst_n``              in    1      Reset, active low, from the top's pipeline
``test_mode``          in    1      Opens the tile's clock gates
``scan_en``            in    1      Scan shift enable
``scan_in``            in    4      Scan chain inputs
``scan_out``           out   4      Scan chain outputs
``in_valid``           in    1      Link beat valid
``in_ready``           out   1      Link beat accepted
``in_data``            in    128    Four estimates, as in 8.2
``in_user``            in    4      [2:0] local antenna, [3] flagged; valid
                                    on the block's last beat
``out_valid``          out   1      Output beat valid
``out_ready``          in    1      Output beat accepted
``out_data``           out   128    Four estimates
``out_floor``          out   16     Segment noise floor, valid with each beat
``cfg_threshold``      in    8      thr
``cfg_shift``          in    4      shift
``cfg_neighbours``     in    3      neighbours
``cfg_passes``         in    2      passes
``cfg_clear``          in    8      Profile clear request per local antenna
``sts_clear_ack``      out   8      Profile clear acknowledge
``sts_busy``           out   1      The tile holds part of a block or
                                    segment, from its first link beat until
                                    its last link beat has been sent
=====================  ====  =====  ==========================================

8.2 Link Beats
--------------

A segment is 128 link beats. Beat ``b`` holds estimates ``4b`` to ``4b + 3``,
estimate ``4b + j`` in bits ``[32j+31:32j]`` with the in-phase part in the
low half. The tile counts beats from reset, so every block is exactly 128
beats. ``in_ready`` and ``out_valid`` are register outputs.

8.3 Clear Handshake
-------------------

``cfg_clear[k]`` rises and stays high until ``sts_clear_ack[k]`` is seen
high. The tile raises ``sts_clear_ack[k]`` in the cycle after it clears the
valid flag of local antenna ``k``, and lowers it in the cycle after
``cfg_clear[k]`` falls.
