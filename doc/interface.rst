========================
Mezereon-XCORR interface
========================

Mezereon-XCORR takes sample sets of 16 complex channels on a 32-bit stream
from the channelizer in the west, and sends one frame of corrected
visibilities and channel powers per integration on a 64-bit stream to the
imaging engine in the east. The radar timing controller marks integrations
with two strobes, and a 32-bit AXI4-Lite slave in the south holds the
configuration, the counters and the interrupt. This document gives what is
seen at the ports and registers. The specification gives the operation behind
them.

Ports
=====

Budgets are the external input or output delay as a share of the port's clock
period, counted from the mean clock arrival at the registers.

==================  ===  =====  ============  ============  ==========================================================
Name                Dir  Width  Clock         Budget        Meaning
==================  ===  =====  ============  ============  ==========================================================
``clk``             in   1                                  core clock, 6.667 ns
``lite_clk``        in   1                                  AXI4-Lite clock, 13.333 ns, rising with every second ``clk`` edge
``rst_n``           in   1      async                       core reset, active low
``lite_rst_n``      in   1      async                       ``lite_clk`` domain reset, active low
``s_axis_tdata``    in   32     ``clk``       45%, 3.00 ns  sample beat, two channels
``s_axis_tvalid``   in   1      ``clk``       45%, 3.00 ns  beat valid
``s_axis_tready``   out  1      ``clk``       45%, 3.00 ns  beat accepted, from a flip-flop
``s_axis_tlast``    in   1      ``clk``       45%, 3.00 ns  last beat (beat 7) of a sample set
``m_axis_tdata``    out  64     ``clk``       65%, 4.33 ns  frame word, from the register slice
``m_axis_tvalid``   out  1      ``clk``       65%, 4.33 ns  frame word valid, from the register slice
``m_axis_tready``   in   1      ``clk``       65%, 4.33 ns  imaging engine ready, one gate level to flip-flops
``m_axis_tlast``    out  1      ``clk``       65%, 4.33 ns  last word (word 1,936) of a frame, from the register slice
``s_axil_awaddr``   in   12     ``lite_clk``  40%, 5.33 ns  write byte address
``s_axil_awvalid``  in   1      ``lite_clk``  40%, 5.33 ns  write address valid
``s_axil_awready``  out  1      ``lite_clk``  40%, 5.33 ns  write address taken
``s_axil_wdata``    in   32     ``lite_clk``  40%, 5.33 ns  write data
``s_axil_wstrb``    in   4      ``lite_clk``  40%, 5.33 ns  write byte strobes
``s_axil_wvalid``   in   1      ``lite_clk``  40%, 5.33 ns  write data valid
``s_axil_wready``   out  1      ``lite_clk``  40%, 5.33 ns  write data taken
``s_axil_bresp``    out  2      ``lite_clk``  40%, 5.33 ns  write response, OKAY (0) or SLVERR (2)
``s_axil_bvalid``   out  1      ``lite_clk``  40%, 5.33 ns  write response valid
``s_axil_bready``   in   1      ``lite_clk``  40%, 5.33 ns  write response taken
``s_axil_araddr``   in   12     ``lite_clk``  40%, 5.33 ns  read byte address
``s_axil_arvalid``  in   1      ``lite_clk``  40%, 5.33 ns  read address valid
``s_axil_arready``  out  1      ``lite_clk``  40%, 5.33 ns  read address taken
``s_axil_rdata``    out  32     ``lite_clk``  40%, 5.33 ns  read data
``s_axil_rresp``    out  2      ``lite_clk``  40%, 5.33 ns  read response, OKAY (0) or SLVERR (2)
``s_axil_rvalid``   out  1      ``lite_clk``  40%, 5.33 ns  read data valid
``s_axil_rready``   in   1      ``lite_clk``  40%, 5.33 ns  read data taken
``tc_integ``        in   1      ``lite_clk``  40%, 5.33 ns  integration strobe, acts on a rising edge
``tc_cal``          in   1      ``lite_clk``  40%, 5.33 ns  calibration flag, sampled with ``tc_integ``
``irq``             out  1      ``lite_clk``  40%, 5.33 ns  interrupt, active high, from a flip-flop
``test_mode``       in   1      static                      1 bypasses the reset synchronizers for scan
``scan_en``         in   1      ``clk``       shift mode    scan shift enable and test enable of every clock gate
``scan_in``         in   16     ``clk``       shift mode    scan chain inputs, unread in the RTL
``scan_out``        out  16     ``clk``       shift mode    scan chain outputs, tied low in the RTL, stitched in the layout
``bist_mode``       in   1      static                      1 holds every unit but the memory BIST in reset and runs it
``bist_done``       out  1      ``clk``                     BIST finished, held until ``bist_mode`` falls
``bist_fail``       out  1      ``clk``                     a macro failed, valid with ``bist_done``
==================  ===  =====  ============  ============  ==========================================================

Sample stream
=============

A sample set is eight beats. Beat ``k`` (0 to 7) carries channel ``2k`` in
``tdata[15:0]`` and channel ``2k + 1`` in ``tdata[31:16]``. A channel is
``{Q[7:0], I[7:0]}``, both signed two's complement, with I in the low byte.
``s_axis_tlast`` must be 1 on beat 7 and only there. Channel ``c`` belongs to
site ``c / 4``.

=====================================  ====================================================================
Case                                   Outcome
=====================================  ====================================================================
Good set                               accepted and numbered (set index, from 0 after a core reset)
First set after a core reset           beats up to and including the first ``tlast`` accepted and dropped, no error counted
``tlast`` on beat ``k < 7`` (short)    set dropped, ``FRAMING_ERRORS`` counts one, the next beat starts a new set
No ``tlast`` on beat 7 (long)          set dropped, ``FRAMING_ERRORS`` counts one, beats dropped up to and including the next ``tlast``
=====================================  ====================================================================

``s_axis_tready`` falls when beat 0 of set ``t`` would break
``t < base + 241``, where ``base`` is the first set of the batch in process.
It also falls while the ring's port A is taken by the prefetch, which holds
it for 15 cycles in each slot, so a source sees ``s_axis_tready`` low for up to
15 cycles in a row once a slot. The source may hold ``tvalid`` low at any time.

Frame stream
============

A frame is 1,937 words of 64 bits, with ``m_axis_tlast`` on the last only.
While ``m_axis_tvalid`` is low, ``m_axis_tdata`` and ``m_axis_tlast`` hold the
values of the last word sent (0 after a core reset), so the east port never
toggles without a transfer.

==============  ====================
Word            Content
==============  ====================
0               header
1 to 1,920      visibility ``v = 16 * b + L`` for ``v = 0`` to 1,919, corrected. ``[31:0]`` real, ``[63:32]`` imaginary, signed.
1,921 to 1,936  power of channel 0 to 15, the sum of ``I^2 + Q^2`` over the sets of the integration's batches. ``[31:0]`` unsigned, ``[63:32]`` zero.
==============  ====================

``b`` is the baseline index of channel pair ``(i, j)``, ``i < j``, in natural
order, and ``L`` the lag (0 to 15), as the specification defines them.

===========  ====================
Header bits  Field
===========  ====================
[15:0]       frame number, frames sent since the core reset, first 0
[24:16]      batch count, 1 to 256
[25]         calibration integration
[26]         truncated, the integration's 257th batch was not a boundary
[31:27]      zero
[47:32]      first batch number, modulo 2^16
[63:48]      0x5843
===========  ====================

For example, frame 3 of a calibration integration of ten batches starting at
batch 1,234 has the header 0x584304D2_020A0003. A frame is sent only after
the previous one has ended. A drain starts five ``clk`` cycles before its
header is offered, and the tracker takes ``BEACON``, ``CTRL.track_enable`` and
``LOOP_GAIN`` at that point. The first visibility is offered at most three
cycles after the header is taken, while the drain's read and the correction
pipeline fill. From then on a word is offered in every cycle in which the one
before was taken, so with ``m_axis_tready`` held high a frame takes 1,940
cycles.

Registers
=========

The slave decodes ``addr[11:2]``. Bits ``[1:0]`` of the address are ignored.
Fields not listed read 0.

==========  ===================  ======  ==========  ==============================================================
Address     Name                 Access  Reset       Content
==========  ===================  ======  ==========  ==============================================================
0x000       ``ID``               RO      0x58435231  identifier
0x004       ``CONFIG``           RO      sizes       [7:0] ``LANES``, [15:8] ``GROUPS``, [23:16] ``SLOTS``, 0x003C0420 at 32 lanes
0x008       ``CTRL``             RW      0x1         [0] ``track_enable``
0x00C       ``STROBE``           WO      (none)      [0] 1 makes an integration strobe, [1] its calibration flag, reads 0
0x010       ``STATUS``           RO      (live)      [0] ``core_reset`` (core not alive), [1] ``bist_mode``
0x014       ``IRQ_STATUS``       RW1C    0           [0] ``frame_done``, [1] ``overrun``, [2] ``framing_error``, [3] ``tracker_update``, [4] ``truncated``
0x018       ``IRQ_ENABLE``       RW      0           [4:0] enables, the same bits
0x01C       ``LOOP_GAIN``        RW      8           [4:0] ``G``, values 17 to 31 read back as written and act as 16
0x020       ``FRAMES``           RO      0           [15:0] frames sent
0x024       ``OVERRUNS``         RO      0           [15:0] holds at a boundary for a busy bank
0x028       ``FRAMING_ERRORS``   RO      0           [15:0] short and long sets
0x02C       ``TRACKER_UPDATES``  RO      0           [15:0] tracker updates
0x040 + 4s  ``SITE_PHASE[s]``    RO      0           [15:0] ``phi`` of site ``s`` (0 to 3), 65536 = 2 pi
0x100 + 4c  ``BEACON[c]``        RW      0x00004000  [15:0] I, [31:16] Q of channel ``c`` (0 to 15), Q2.14
==========  ===================  ======  ==========  ==============================================================

Any other address is unmapped.

Events
------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Event
     - Cause
     - Counter
   * - ``frame_done``
     - the last word of a frame is accepted
     - ``FRAMES``
   * - ``overrun``
     - processing holds at a boundary because the new bank is still draining
     - ``OVERRUNS``
   * - ``framing_error``
     - a short or long set
     - ``FRAMING_ERRORS``
   * - ``tracker_update``
     - the tracker has written new site phases and phasors
     - ``TRACKER_UPDATES``
   * - ``truncated``
     - an integration whose 257th batch is not a boundary (closed as
       truncated)
     - none

An event sets its ``IRQ_STATUS`` bit and counts once, within two ``lite_clk``
cycles of its cause at the port (the handshake of a frame's last word, or of
the beat that ends a short or long set). Framing errors can come one a ``clk``
cycle, and every one counts, because ``FRAMING_ERRORS`` can add two at a
``lite_clk`` edge. Forty one-beat sets in a row count 40. Counters wrap at 2^16.
They are cleared by either reset and read 0 while the core is not alive, so
``FRAMES`` counts from the later of the two resets, while the header's frame
number counts from the core reset. ``irq`` is
``|(IRQ_STATUS & IRQ_ENABLE)``, registered, so it follows a change one
``lite_clk`` cycle later. All four ``SITE_PHASE`` values of an update are new
once ``TRACKER_UPDATES`` has counted it. ``STATUS.bist_mode`` can only
be seen in the cycles before ``bist_mode`` reaches the slave's reset, so in
practice it reads 0.

AXI4-Lite behaviour
-------------------

* The write address and write data channels are independent, and either may
  come first. A write completes when both have been taken, and its response
  follows on B.
* There is one outstanding transaction per channel. ``awready`` and
  ``wready`` stay low while a B response is pending, and ``arready`` stays low
  while an R response is pending, up to and including the cycle of its
  handshake. The latency from request to response is not
  fixed, and a master waits for ``bvalid`` or ``rvalid``.
* A write takes effect at the edge at which ``bvalid`` rises. A read returns
  the value that the register holds at the edge at which its address is taken,
  so a read whose address is taken after the B handshake of a write returns
  the new value.
* ``wstrb`` is honoured per byte on RW registers, on ``STROBE`` and on
  ``IRQ_STATUS``. A byte whose strobe is 0 is left unchanged and does not act.
* A write to an RO register is ignored with OKAY. A write to an unmapped
  address is ignored with SLVERR, and a read from one returns 0 with SLVERR.
* ``rdata`` and ``rresp`` hold while ``rvalid`` is high and ``rready`` low.

Strobes
-------

``tc_integ`` is sampled on ``lite_clk``. A strobe is a sample of 1 after a
sample of 0, so the pin must be low for at least one ``lite_clk`` cycle between
strobes. ``tc_cal`` is sampled at the same edge. A strobe sampled at edge
``E`` is stamped with the number of good sets whose ``tlast`` handshake falls
at ``clk`` edges up to and including ``E`` plus one ``clk`` period. Its
integration boundary is the first batch that starts at or after that set, as
the specification derives. A ``STROBE`` write is sampled at the edge at which
it takes effect. A strobe taken while the core is not alive is dropped. After
``rst_n`` rises, a strobe sampled at the first or second ``lite_clk`` edge is
dropped and one sampled at the fourth or later is kept. At the third edge the
order is free. A read of ``STATUS`` returns ``core_reset`` 0 at exactly the
edges at which a strobe is kept.

Resets at the ports
-------------------

Each reset must be held low for at least eight ``lite_clk`` periods
(106.7 ns), alone or together, and ``bist_mode`` is a reset of both domains
while high.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - During its domain's reset
     - After release
   * - West stream
     - ``s_axis_tready`` low
     - ``tready`` rises at the third or fourth ``clk`` edge after ``rst_n``
       rises, and by the eighth after ``bist_mode`` falls. A beat offered at
       once waits. Beats up to the first ``tlast`` are dropped.
   * - East stream
     - ``m_axis_tvalid`` low. A frame cut by the reset ends without
       ``tlast``.
     - The next frame is number 0 and holds a whole integration.
   * - AXI4-Lite
     - ``awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid`` low
     - Ready rises at the third or fourth ``lite_clk`` edge after
       ``lite_rst_n`` rises, and by the sixth after ``bist_mode`` falls. A
       request offered in the first cycle waits and is served normally.
   * - ``irq``
     - low during a ``lite_clk`` reset
     - follows ``IRQ_STATUS`` and ``IRQ_ENABLE``, both 0

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - Ring port A
     - prefetch read and an ingress write in one cycle
     - The prefetch wins. Ingress holds the beat and writes it when port A is
       free. No beat is lost or reordered.
   * - Ring port B
     - the stream read only
     - No conflict.
   * - A store macro
     - read-modify-write of two sums
     - Sums reach the store in the order ``g * 8 + m``, so macro ``m`` is
       read in cycles ``m + 8k`` and written in ``m + 8k + 3``, never twice in
       one cycle. In slots 0 to 15 the channel power of the slot follows four
       cycles after the last lane sum, so it is read after that sum's write.
   * - A store macro
     - read-modify-write and drain
     - Never on one bank. A bank drains only after the last write tagged for
       it, lane sum or power, and is written again only after its drain ends.
       At most one access reaches a macro in any cycle (asserted).
   * - A store bank
     - new integration and an unfinished drain
     - Processing holds at the boundary, ``OVERRUNS`` counts once and the
       west stream back-pressures until the drain ends.
   * - Next frame
     - drain ready and tracker still updating
     - The drain after a calibration frame waits for the tracker, so the whole
       frame uses the new phasors.
   * - Integration strobe
     - ``STROBE`` write and ``tc_integ`` edge at one ``lite_clk`` edge
     - One strobe, calibration flag the OR of both.
   * - Boundary queue
     - two strobes that map to one batch
     - One boundary, calibration flag the OR of both.
   * - ``IRQ_STATUS`` bit
     - W1C and a new event at one edge
     - The bit stays set.
   * - Any register
     - read and write at one edge
     - Both are served. The read returns the value before the write.
   * - ``BEACON``
     - write during a calibration drain
     - The tracker copies the table at the drain start, so the write applies
       from the next calibration drain.
   * - ``CTRL.track_enable``
     - write during a calibration drain
     - Sampled at the drain start with the beacon, so it applies from the
       next calibration drain.
   * - ``LOOP_GAIN``
     - write, or ``lite_rst_n``, during a calibration drain or update
     - The order is free. The update uses the old or the new value, the same
       for all four sites. A lite reset acts as a write of 8. A write
       completed before the calibration drain starts is used.
   * - ``SITE_PHASE``
     - read during a tracker update
     - Each register reads its old or new value, and the four may differ in
       age. After ``TRACKER_UPDATES`` counts the update all four are new. The
       specification bounds the update's end (section Tracker datapath).
   * - AXI4-Lite transaction
     - ``lite_rst_n`` in mid-transaction
     - The transaction is abandoned with no response. Registers return to
       reset values, so a write in flight is lost whether or not it had taken
       effect. A ``STROBE`` write in flight may or may not reach the core. A
       ``tc_integ`` strobe sampled at a ``lite_clk`` edge before
       ``lite_rst_n`` falls reaches the core.
   * - AXI4-Lite transaction
     - ``rst_n`` in mid-transaction
     - The transaction completes normally. Counters and ``SITE_PHASE`` read
       0 once the core is not alive. A ``STROBE`` write while the core is not
       alive returns OKAY and is dropped.
   * - East frame
     - ``lite_rst_n`` during a frame
     - The frame continues. Its ``frame_done`` event is not counted if the
       ``lite_clk`` domain is not alive when it occurs.
   * - ``tc_integ``
     - high when ``lite_rst_n`` is released
     - The order is free. The level may or may not count as a strobe, so the
       timing controller holds ``tc_integ`` low around the release.
