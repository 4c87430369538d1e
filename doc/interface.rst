==============================================================================
Sourwood-XSE interface
==============================================================================

1 Ports
=======

Every port is registered at the boundary: inputs go into a flip-flop in the
cycle they arrive, through no more than the handshake logic of their channel,
and outputs come straight from one. The ready and valid outputs are ANDed after
their flip-flop with their domain's synchronized reset. ``m_axis_tready`` steers
the output skid buffer. ``coef_valid`` and the sideband's ``packet_first``,
stream, component and line bits also steer the ``coef_ready`` flip-flop, so that
at most one beat of a packet that cannot start is accepted. The
ports are listed below.

.. table:: Ports

   =====================  =====  ======  ========  =====  ==========================
   Port                   Dir    Width   Clock     Edge   Function
   =====================  =====  ======  ========  =====  ==========================
   ``clk``                in     1       none      west   core clock, 1 GHz or 900 MHz
   ``rst_n``              in     1       async     west   core reset, active low
   ``axil_clk``           in     1       none      north  register clock, 500 or 450 MHz
   ``axil_rst_n``         in     1       async     north  register reset, active low
   ``coef_valid``         in     1       clk       west   coefficient beat valid
   ``coef_ready``         out    1       clk       west   coefficient beat accepted
   ``coef_data``          in     256     clk       west   four groups of four
                                                          coefficients
   ``coef_side``          in     24      clk       west   sideband
   ``m_axis_tvalid``      out    1       clk       east   stream beat valid
   ``m_axis_tready``      in     1       clk       east   stream beat accepted
   ``m_axis_tdata``       out    128     clk       east   stream bytes
   ``m_axis_tkeep``       out    16      clk       east   byte enables
   ``m_axis_tlast``       out    1       clk       east   last beat of a packet
   ``m_axis_tdest``       out    3       clk       east   stream number
   ``s_axil_awvalid``     in     1       axil_clk  north  write address valid
   ``s_axil_awready``     out    1       axil_clk  north  write address accepted
   ``s_axil_awaddr``      in     12      axil_clk  north  write byte address
   ``s_axil_wvalid``      in     1       axil_clk  north  write data valid
   ``s_axil_wready``      out    1       axil_clk  north  write data accepted
   ``s_axil_wdata``       in     32      axil_clk  north  write data
   ``s_axil_wstrb``       in     4       axil_clk  north  write byte strobes
   ``s_axil_bvalid``      out    1       axil_clk  north  write response valid
   ``s_axil_bready``      in     1       axil_clk  north  write response accepted
   ``s_axil_bresp``       out    2       axil_clk  north  write response
   ``s_axil_arvalid``     in     1       axil_clk  north  read address valid
   ``s_axil_arready``     out    1       axil_clk  north  read address accepted
   ``s_axil_araddr``      in     12      axil_clk  north  read byte address
   ``s_axil_rvalid``      out    1       axil_clk  north  read data valid
   ``s_axil_rready``      in     1       axil_clk  north  read data accepted
   ``s_axil_rdata``       out    32      axil_clk  north  read data
   ``s_axil_rresp``       out    2       axil_clk  north  read response
   ``irq``                out    1       axil_clk  north  interrupt, level, high
   ``scan_en``            in     1       both      west   scan shift enable
   ``test_mode``          in     1       both      west   test mode, bypasses the
                                                          reset synchronizers
   ``scan_in``            in     8       both      west   scan chain inputs
   ``scan_out``           out    8       both      east   scan chain outputs
   =====================  =====  ======  ========  =====  ==========================

In functional operation ``scan_en`` and ``test_mode`` are held at 0. Chain 7
holds the ``axil_clk`` registers and chains 0 to 6 the ``clk`` registers.

2 Coefficient link
==================

The link is a valid/ready interface on ``clk``. A beat is transferred at a
rising edge of ``clk`` where ``coef_valid`` and ``coef_ready`` are both 1. The
quantizer holds a beat and its sideband until it is transferred. ``coef_ready``
comes from a flip-flop, and the input stage holds a skid buffer behind it, so
``coef_ready`` may stay high for one cycle after the core has stopped taking
beats.

The beat format, the sideband and the framing rules are those of the
specification (Sourwood-XSE specification, section 2). Within a packet, and
while a half is free, ``coef_ready`` is high in every cycle. When a packet
cannot start (no free half, ``CTRL.enable`` 0, or a pending write-back of its
slot-table entry) at most one beat of it is accepted, and ``coef_ready`` is low
until it can start.

The reset synchronizer samples ``rst_n`` on the rising edges of ``clk``. The
synchronized reset is asserted at the second rising edge after ``rst_n`` falls,
and ``coef_ready`` falls just after that edge. A beat taken at the first or the
second edge is an ordinary transfer, which the reset then loses with its
packet. ``coef_ready`` stays 0 until the synchronized reset is released at the
second rising edge after ``rst_n`` rises, and rises in the first cycle after
that. A beat offered in that cycle is accepted.

``NOSLOT_ERR`` counts a band line when its first beat leaves the link
register, which is also where a packet's first beat samples the modes and the
slot table. A first beat that leaves the link register at edge L takes
``CTRL.pred_enable`` and its slot entry as they were before L, so that a write
taking effect at L is seen by the next packet. It takes ``CTRL.enable`` as it
was before the edge that accepted it, or before L if it waited there. A beat
accepted at edge A leaves at edge A + 1, except the first
beat of a packet that cannot start yet. That beat waits in the link register
with ``coef_ready`` low and leaves at the edge after which ``coef_ready`` rises
again. Neither the count nor its pulse is cleared by ``rst_n``. When the
synchronized reset is asserted at edge R, every band line whose first beat left
the link register up to edge R + 1 is counted, and no other. At the port this
gives the counts in the table below, for the band lines of packets that are
lost to the reset.

.. table:: Band lines of lost packets counted by NOSLOT_ERR

   ==================================================  ===================
   First beat of the band line                         Counted
   ==================================================  ===================
   accepted before R, ``coef_ready`` high in some      yes
   cycle from its acceptance up to R
   accepted at R, continuing an open packet            yes
   a packet's first beat accepted at R                 either
   a packet's first beat accepted before R, with       either
   ``coef_ready`` low in every cycle from its
   acceptance up to R
   accepted after R                                    no
   ==================================================  ===================

A band line marked "either" is counted if its packet can start by edge R + 1,
which depends on the state of the buffer halves and is not visible at the port.
At most one band line is of that kind. If n band lines of the lost packets
have a first beat accepted up to R and fall under the rule of
specification section 5.2, ``NOSLOT_ERR`` therefore rises by n, or by n - 1
where one of them is of that kind.

3 Output stream
===============

The stream is AXI4-Stream on ``clk`` with ``tdata``, ``tkeep``, ``tlast`` and
``tdest``. A beat is transferred at a rising edge where ``m_axis_tvalid`` and
``m_axis_tready`` are both 1. Once ``m_axis_tvalid`` is 1 the beat stays
unchanged until it is transferred, except that ``m_axis_tvalid`` falls just
after the edge at which the synchronized ``rst_n`` is asserted, the second
rising edge after ``rst_n`` falls. Every beat carries 16 bytes except the last beat of a
packet, which has ``m_axis_tlast`` set and ``m_axis_tkeep`` with its low 1 to 16
bits set. ``m_axis_tdest`` is constant over a packet. The packet layout is that
of the specification (Sourwood-XSE specification, section 4).

After ``rst_n``, if a packet was open on the stream, the first beat is a
closing beat: ``m_axis_tlast`` 1, ``m_axis_tkeep`` and ``m_axis_tdata`` 0, on
the open packet's ``m_axis_tdest``. ``m_axis_tvalid`` rises with it in the first
cycle after the synchronized reset is released.

4 Register bank
===============

4.1 Access rules
----------------

The register bank is an AXI4-Lite slave on ``axil_clk`` with a 12-bit byte
address and 32-bit data. Address bits 1:0 are ignored. ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` are high while the bank can take the
channel's request. It holds one write address, one write data and one read
address at a time, and answers in the order given below. Requests that meet on
one address or resource have the outcomes listed in section 4.3.

- When the later of a write's address and data handshakes completes at
  ``axil_clk`` edge H, the write takes effect at edge H + 2, whether the address
  or the data came first or both came together, and ``s_axil_bvalid`` is 1 from
  edge H + 2.
- When a read's address handshake completes at edge R, ``s_axil_rdata`` takes
  the register's value at edge R + 2 (its value before any update at that
  edge), and ``s_axil_rvalid`` is 1 from edge R + 2.
- A write to a counter clears it at the first ``clk`` edge after the write takes
  effect, and the counter then holds the increment of the ``clk`` cycle that ends
  at that edge.
- A counter whose increment does not fit in 16 bits at a ``clk`` edge sets its
  overflow flag, bit 31, at that edge. The flag then stays 1 until the counter
  is cleared (section 4.2 gives the rules).
- A violating beat that the link register takes at ``clk`` edge a is counted
  by ``FRAME_ERR`` at edge a + 2, and ``FRAME_ERR_SIDE`` is loaded at the same
  edge.
- ``NOSLOT_ERR`` counts a band line at the ``clk`` edge after its first beat
  leaves the link register. ``PACKETS`` counts a packet at the ``clk`` edge
  after the handshake of its last beat, and ``RESET_CLOSE`` a closing beat at
  the ``clk`` edge after its handshake. ``RESET_LOST`` counts at the ``clk``
  edge after the one at which the synchronized ``rst_n`` is asserted.
- ``s_axil_wstrb`` selects the bytes written to a read-write register. A write
  to a counter with any strobe bit set clears it; a write with no strobe bit set
  changes nothing.
- Writes to read-only registers are ignored. An address that is not in the map
  reads 0, ignores writes, and answers with SLVERR (2'b10); every other access
  answers OKAY (2'b00).
- ``axil_rst_n`` is synchronized like ``rst_n``, on ``axil_clk``. From just
  after the second ``axil_clk`` edge after it falls until the synchronized
  reset is released, every ready and valid output is 0. An access whose address
  arrives in the first cycle after the release is completed.

4.2 Register map
----------------

The registers are listed below; they form the block's memory map.

.. table:: Register map

   ======  ===============  ====  ===========  =================================
   Offset  Name             Type  Reset        Contents
   ======  ===============  ====  ===========  =================================
   0x000   ``ID``           RO    0x58534531   block identifier
   0x004   ``CTRL``         RW    0x00000002   bit 0 enable, bit 1 pred_enable
   0x008   ``STATUS``       RO    see below    core state
   0x00C   ``IRQ_ENABLE``   RW    0x00000000   bits 3:0, one per error counter
   0x010   ``IRQ_STATUS``   RO    0x00000000   bits 3:0, error counter not zero
   0x020   ``FRAME_ERR``    RC    0            bits 15:0 framing errors,
                                               bit 31 overflow
   0x024   ``NOSLOT_ERR``   RC    0            bits 15:0 predictions without
                                               a slot, bit 31 overflow
   0x028   ``RESET_LOST``   RC    0            bits 15:0 packets lost to
                                               ``rst_n``, bit 31 overflow
   0x02C   ``RESET_CLOSE``  RC    0            bits 15:0 closing beats,
                                               bit 31 overflow
   0x030   ``PACKETS``      RC    0            bits 15:0 packets sent,
                                               bit 31 overflow
   0x034   ``FRAME_ERR_     RO    0            bits 23:0 sideband of the first
           SIDE``                              beat counted by ``FRAME_ERR``,
                                               bit 31 valid
   0x100   ``SLOT[i]``      RW    0x00000000   bits 4:0 first slot, bit 8 valid;
   + 4i                                        i = 6 x stream + 2 x component +
                                               line, 0 to 47
   ======  ===============  ====  ===========  =================================

RC registers are read-only counters that a write clears. The unused bits of
every register read 0; in a counter these are bits 30:16.

Bit 31 of each counter is its overflow flag, so that software can tell a
counter that has lost counts from one that has exactly its value. The rules
are these:

- At each ``clk`` edge a counter adds the increment of the cycle that ends at
  that edge: 0 or 1, or 0 to 4 for ``RESET_LOST``, which counts every packet
  lost to one ``rst_n`` (the core holds at most four). The sum is taken from 0
  in the cycle in which the counter is cleared, and from the counter's value in
  every other cycle.
- The flag is set at the edge at which that sum is more than 0xFFFF: an error
  counter at 0xFFFF that counts again, ``RESET_LOST`` whose count and
  increment together pass 0xFFFF (0xFFFC adding 4, 0xFFFD adding 3 or 4,
  0xFFFE adding 2 to 4, 0xFFFF adding 1 to 4), and ``PACKETS`` at 0xFFFF that wraps to 0.
  A counter that reaches exactly 0xFFFF does not set it. The error counters
  then stay at 0xFFFF, and ``PACKETS`` counts on from 0.
- The flag stays 1 until the counter is cleared. The clear of a counter (a
  write with any strobe bit set, section 4.1) clears the flag at the same
  ``clk`` edge, and ``axil_rst_n`` clears it with the counter. ``rst_n`` leaves
  it unchanged, as it leaves the counters.
- Since the sum of a clearing cycle starts from 0, it always fits, and the flag
  is 0 after a clear, whatever the counter held before.
- A read returns the flag and the count of the same edge, as one 32-bit word.
- ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq`` do not read the flags. A
  ``PACKETS`` wrap does not raise ``irq``; an error counter that overflows is
  not zero, so its ``IRQ_STATUS`` bit is already 1.

``FRAME_ERR_SIDE`` is loaded at the ``clk`` edge at which ``FRAME_ERR`` counts
while ``FRAME_ERR_SIDE`` bit 31 (valid) is 0, or in the cycle of a clear. It is cleared with
``FRAME_ERR``, by ``axil_rst_n`` and by a write that clears ``FRAME_ERR`` (a
write with no strobe bit set clears neither). It keeps its value while the
counter saturates. Specification section 2.3 gives the beat whose
sideband it takes for each kind of violation. ``rst_n`` leaves it unchanged.
A write to it is ignored and answers OKAY.

``IRQ_ENABLE`` and ``IRQ_STATUS`` bits 0 to 3 stand for ``FRAME_ERR``,
``NOSLOT_ERR``, ``RESET_LOST`` and ``RESET_CLOSE``. ``irq`` is a flip-flop on
``axil_clk`` that is 1 while ``IRQ_ENABLE & IRQ_STATUS`` is not zero; it follows a
counter within two ``axil_clk`` cycles.

The ``STATUS`` bits are given below. Each bit follows its event within two
``clk`` edges, except that an aborted packet holds busy until the third ``clk``
edge after the edge that takes its violating beat, and a read returns the bits
at its performing edge.

.. table:: STATUS bits

   ====  ===============  =====================================================
   Bit   Name             Meaning
   ====  ===============  =====================================================
   0     core_reset       the core's synchronized reset is asserted
   1     busy             a packet is held in the core, from the acceptance of
                          its first beat until its last byte is sent
   2     stream_open      a packet is open on the stream
   ====  ===============  =====================================================

4.3 Requests that meet
----------------------

The outcome of each case in which requests meet on one address or resource is
given below.

.. table:: Concurrent requests

   ================================  ============================================
   Case                              Outcome
   ================================  ============================================
   Write address before write data   The address is held and ``awready`` is 0
                                     until the data arrives; the write is then
                                     performed as usual.
   Write data before write address   The data is held and ``wready`` is 0 until
                                     the address arrives.
   Write and read of one register    When a write and a read become ready to be
   in one cycle                      performed in the same cycle, whatever their
                                     addresses, the write is performed first and
                                     the read one cycle later, so the read
                                     returns the new value. This holds also for
                                     a write that was held back by an untaken
                                     response: a read whose performing edge
                                     would be that write's is performed one
                                     cycle later.
   Counter clear and increment in    The counter takes the cycle's increment, so
   one ``clk`` cycle                 an event in the clearing cycle is counted.
                                     With one event a cycle, a read performed
                                     one cycle after the clear returns 1.
   Counter read and increment        The read returns the value at the
                                     performing ``axil_clk`` edge, which leaves
                                     out an increment at that same edge.
   Counter overflow and clear in     The clear wins: the counter holds the
   one ``clk`` cycle                 cycle's increment and its flag is 0, since
                                     no count was lost.
   Counter read at the edge that     The read returns the value before that
   sets its flag                     edge: the flag is 0 and the count is the
                                     one before the edge (0xFFFF, or down to
                                     0xFFFC for ``RESET_LOST``). A read one
                                     ``axil_clk`` cycle later returns the flag
                                     set.
   Clear of a saturated counter      The counter holds the clearing cycle's
                                     increment and the flag is 0; a later
                                     overflow sets the flag again.
   ``axil_rst_n`` or ``rst_n`` with  ``axil_rst_n`` clears every counter and
   a flag set                        flag; ``rst_n`` alone leaves both, and the
                                     counters go on counting events that the
                                     reset itself causes (``RESET_LOST``,
                                     ``RESET_CLOSE``).
   ``FRAME_ERR`` clear and a         ``FRAME_ERR_SIDE`` is cleared and takes the
   framing error in one ``clk``      sideband of that cycle's counted beat, with
   cycle                             bit 31 set, as the counter keeps the count.
   ``FRAME_ERR_SIDE`` read and its   The read returns the value before the
   loading at one edge               loading, as for a counter.
   A second framing error before a   ``FRAME_ERR`` counts it and
   clear                             ``FRAME_ERR_SIDE`` keeps the first beat's
                                     sideband.
   Write to ``CTRL`` or a slot       The packet in progress keeps the values it
   entry during a packet             sampled; the next packet's first beat takes
                                     the new ones. A slot-table write with any
                                     strobe bit set clears every primed flag;
                                     one with no strobe bit set changes
                                     nothing. A packet after whose sampling
                                     such a write takes effect does not prime
                                     its entry (specification section 5.2).
   Response not yet taken            While ``bvalid`` or ``rvalid`` waits for its
                                     ready, no further write or read of that
                                     kind is performed.
   ================================  ============================================

5 Revision history
==================

Each release of the block is listed below with its change to the interface.

.. table:: Revisions

   =======  =======  ==========================================================
   Release  Commit   Change
   =======  =======  ==========================================================
   1.0      0b799f8  first release
   1.1      96eee2a  ``FRAME_ERR_SIDE`` added at 0x034, which from then on
                     answers OKAY instead of SLVERR
   1.2      0554e8c  no change to the interface, new layout
   1.3      98d94af  no change to the interface; section 2 now states which
                     band lines of a packet lost to ``rst_n`` count in
                     ``NOSLOT_ERR``
   1.4      b6fbf9b  no change to the interface, new layout
   1.5      6f4e12d  bit 31 of each counter is an overflow flag (section
                     4.2), made in the metal layers of the 1.4 layout; bits
                     30:16 still read 0
   2.0      384d1da  no change to the registers; a new layout signed off with
                     ``clk`` at 1 GHz and ``axil_clk`` at 500 MHz, and at
                     900 MHz and 450 MHz
   2.1      v2.1     ``RESET_LOST`` adds up to 4 for one ``rst_n`` (section
                     4.2); a packet during which a slot-table write takes
                     effect primes no entry (section 4.3); new layout
   =======  =======  ==========================================================

