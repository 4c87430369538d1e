==============================================================================
Sourwood-XSE specification
==============================================================================

1 Design
========

Sourwood-XSE is the JPEG XS entropy encoder slice of a broadcast IP video
gateway. It takes quantized wavelet coefficients from the quantizer, codes
bit-plane counts, magnitudes and signs, and sends byte-aligned packets to the
RTP packetizer. One slice carries two 8Kp60 4:4:4 streams or eight 4Kp60
streams, interleaved by precinct. The block is signed off flat, as one level
named ``sourwood_xse``, on ASAP7 at 1 GHz and at 900 MHz.

A packet holds one line of one component of one precinct, with every band of
that line. The largest packet is an 8K line of 7,680 coefficients, which is
1,920 code groups or 480 input beats. The ports, the link and stream protocols
and the register map are given in the interface document (Sourwood-XSE
interface).

The datapath accepts one beat a cycle and has four coding lanes
(``LANES`` = 4), one code group per lane per cycle. Its units, in data-flow
order, are listed below.

.. table:: Units

   ======================  =====================================================
   Unit                    Function
   ======================  =====================================================
   Input stage             link registers and skid buffer, sideband decode,
                           framing check, group position, mode sampling
   Coding lane (x4)        bit-plane count, prediction, residual, count code,
                           magnitude planes above T, sign bits
   Line-above control      previous-line store, prefetch one word ahead,
                           write-back of the current line's counts
   Significance packer     one flag per run of eight groups, holds the count
                           codes two beats
   Count, data and sign    one packer design in three widths, compaction and
   packers                 merge into buffer words at a fill pointer
   Buffers                 ping-pong halves, banking, SRAM wrappers, read
                           capture registers
   Assembler               header, drain of each buffer in turn, sign prefetch
                           FIFO, byte alignment, output skid buffer
   Register bank           AXI4-Lite slave, modes, slot table, error counters,
                           interrupt
   Clock gates, resets     wrappers around the kit's ICG cell and a two-stage
                           reset synchronizer
   ======================  =====================================================

2 Input beats
=============

2.1 Coefficients
----------------

A beat carries four code groups of four coefficients. Each coefficient is a
16-bit sign-magnitude word, as shown in the table below, where g is the group
(0 to 3) and k the coefficient within the group (0 to 3).

.. table:: Coefficient word

   ==========================  ==================================================
   Bits of ``coef_data``       Meaning
   ==========================  ==================================================
   64g + 16k + 15              sign, 1 for negative
   64g + 16k + 14 : 64g + 16k  magnitude m, 0 to 32,767
   ==========================  ==================================================

Every group of a beat belongs to the same band line. A band line starts on a
new beat, so only its last beat can carry fewer than four groups. Groups beyond
the count in the sideband are ignored.

2.2 Sideband
------------

The 24-bit sideband is sampled with each beat.

.. table:: Sideband fields

   ======  ============  ====================================================
   Bits    Field         Meaning
   ======  ============  ====================================================
   2:0     stream        stream number, 0 to 7, sent as ``m_axis_tdest``
   4:3     component     colour component, 0 to 2
   5       line          line of the precinct, 0 or 1
   10:6    band          band number, 0 to 31
   14:11   trunc         truncation point T of the band, 0 to 15
   15      vpred         vertical prediction requested for this band line
   16      band_last     last beat of the band line
   18:17   groups        valid groups in this beat minus one; 3 on every beat
                         without band_last
   19      packet_last   last beat of the packet
   20      packet_first  first beat of the packet
   23:21   reserved      zero
   ======  ============  ====================================================

2.3 Framing
-----------

A packet is a run of beats from one with ``packet_first`` to one with
``packet_last``; one beat may carry both. A beat violates the framing when any
of the rules below fails.

.. table:: Framing rules

   ====  ==========================================================================
   Rule  Condition
   ====  ==========================================================================
   F1    ``packet_first`` is set only on the first beat of a packet
   F2    stream, component and line equal those of the packet's first beat
   F3    component is 0, 1 or 2
   F4    the reserved bits are zero
   F5    ``packet_last`` is set only together with ``band_last``
   F6    ``groups`` is 3 on every beat without ``band_last``
   F7    band, trunc and vpred are equal on every beat of a band line, and each
         band line of a packet has a higher band number than the one before
   F8    the packet holds at most 1,920 groups and at most 256 significance runs
   ====  ==========================================================================

After a violation the packet in progress is aborted. Its beats are discarded,
nothing of it is sent, and the ``FRAME_ERR`` counter is incremented once. The
input then discards beats until one with ``packet_first``. A violating beat that
has ``packet_first`` and meets F3 to F6 starts the next packet at once.

After ``rst_n`` is released the input also waits for ``packet_first``. If it
discards any beat while waiting, ``FRAME_ERR`` is incremented once for that
run of beats. A beat with ``packet_first`` that breaks F3 to F6 in that wait is
counted on its own, as below, and ends the run, so the beats without
``packet_first`` after it are discarded without a count.

Between packets, a beat without ``packet_first`` is discarded. It is counted
only in the wait after ``rst_n`` as above; after a violation it belongs to the
aborted packet, and after a whole packet it is discarded without a count. A
beat with ``packet_first`` that breaks F3 to F6 while no packet is open is
discarded and counted once. These rules hold whatever the value of
``CTRL.enable``.

Each count of ``FRAME_ERR`` is made for one beat, whose sideband the
``FRAME_ERR_SIDE`` register takes if it is the first count since the counter
was cleared (section 7). The beat is the one in the link register when the
violation is seen, as listed below.

.. table:: Beat whose sideband is taken

   ===========================================  ================================
   Violation                                    Beat taken
   ===========================================  ================================
   A beat of an open packet breaks F2 to F8     the violating beat
   ``packet_first`` while a packet is open      the beat with ``packet_first``,
   (F1)                                         which may start the next packet
   A beat with ``packet_first`` breaks F3 to    that beat
   F6 while no packet is open
   A run of beats discarded in the wait after   the first beat of the run
   ``rst_n``
   ===========================================  ================================

A beat that breaks several rules is counted once and taken once. A violating
beat that is still in the link register when ``rst_n`` is asserted is counted
and taken like any other, since the count and the copy are not reset.

3 Coding rules
==============

3.1 Bit-plane count and truncation
----------------------------------

For a group with magnitudes m0 to m3, the bit-plane count M is the number of
bits needed for m0 | m1 | m2 | m3, so M is 0 for an all-zero group and 15 at
most. With the band's truncation point T, the coded count is
c = max(M - T, 0).

3.2 Prediction and residual
---------------------------

A band line is predicted when all of the following hold: its ``vpred`` bit is
set, ``CTRL.pred_enable`` is 1, the packet's slot-table entry is valid, and the
entry is primed (section 5.2). The predictor of group n of the packet is
p = max(Ma - T, 0), where Ma is the bit-plane count that the previous-line store
holds at position n. An unpredicted band line has p = 0.

The residual is r = c - p, and the code value u follows from it as shown below.

.. table:: Code value

   ===========================  ==================================
   Case                         u
   ===========================  ==================================
   not predicted                c
   predicted, r >= 0            2r
   predicted, r < 0             -2r - 1
   ===========================  ==================================

So u lies between 0 and 30, and u is 0 exactly when r is 0. The count code is u
one-bits followed by one zero-bit, u + 1 bits long, at most 31.

3.3 Significance
----------------

The groups of each band line are cut into runs of eight, counted from the band
line's first group; the last run can be shorter. A run's flag is 1 when u is 0
for every group of the run. The count codes of a run with flag 1 are left out.
A run with flag 0 keeps the count code of every group, including the one-bit
codes of groups whose u is 0.

3.4 Magnitudes and signs
------------------------

A group with c greater than 0 sends the bit planes q = T + c - 1 down to q = T.
Each plane gives four bits, bit q of m0, m1, m2 and m3 in that order, so the
group sends 4c bits, 60 at most.

Each coefficient whose magnitude has a bit set at or above T, that is
(m >> T) != 0, sends its sign bit (1 for negative). A coefficient with nothing
above T sends no sign, whatever its sign bit.

3.5 Subpackets
--------------

A packet is coded into four subpackets, each a sequence of bits in group order
(beat order, then groups 0 to 3 of a beat). Within a group the bits go in the
order of sections 3.2 to 3.4.

.. table:: Subpackets

   ==============  ===========================================  ===============
   Subpacket       Contents                                     Worst case
   ==============  ===========================================  ===============
   significance    one flag per run                             256 bits
   count           count codes of the runs with flag 0          59,520 bits
   data            magnitude planes of every group              115,200 bits
   sign            sign bits                                    7,680 bits
   ==============  ===========================================  ===============

Bit n of a subpacket is bit n mod 8 of its byte n / 8, so the first bit is the
least significant bit of the first byte. Each subpacket is padded with zero
bits to a whole byte.

4 Stream packets
================

4.1 Packet layout
-----------------

A packet leaves on the stream as a 16-byte header followed by the
significance, count, data and sign subpackets, with no gap between them. Byte j
of a beat is ``m_axis_tdata[8j+7:8j]``. Every beat carries 16 bytes except the
last, which carries 1 to 16 bytes in its low lanes and has ``m_axis_tlast`` set.
Every beat carries the packet's stream number on ``m_axis_tdest``.

4.2 Header
----------

The header is the first beat of every packet. Its fields are listed below as
bits of that beat's ``m_axis_tdata``.

.. table:: Header

   =======  ===================  ===============================================
   Bits     Field                Meaning
   =======  ===================  ===============================================
   2:0      stream               from the sideband
   4:3      component            from the sideband
   5        line                 from the sideband
   7:6      reserved             zero
   18:8     groups               groups in the packet, 1 to 1,920
   23:19    reserved             zero
   29:24    band_lines           band lines in the packet, 1 to 32
   31:30    reserved             zero
   47:32    significance_bytes   length of the significance subpacket
   63:48    count_bytes          length of the count subpacket
   79:64    data_bytes           length of the data subpacket
   95:80    sign_bytes           length of the sign subpacket
   127:96   predicted            bit b set when band b was coded with prediction
   =======  ===================  ===============================================

5 Memories
==========

5.1 Buffers
-----------

Each buffer has two halves that form a packet ping-pong: the packers fill one
half while the assembler drains the other. Every half holds the worst-case
packet. The data buffer was drawn around the withdrawn 256x256 macro; it now
uses fakeram_256x128, with two macros side by side forming one 256-bit word.
This gives the same 128 kbit a half and the same word width, and adds no cycle
to the write or the read path.

.. table:: Buffer organization

   =============  =======================  ========================  ==============
   Buffer         Macros                   Half                      Worst case
   =============  =======================  ========================  ==============
   Data           8 x fakeram_256x128      512 x 256 bit in two      115,200 bits
                                           depth banks of one pair
   Count          4 x fakeram_256x128      256 x 256 bit, one pair   59,520 bits
   Sign           2 x fakeram7_256x32      256 x 32 bit, one macro   7,680 bits
   Significance   flip-flops               256 bits                  256 flags
   Previous line  2 x fakeram_256x128      one pair, not halved      16,384 counts
   =============  =======================  ========================  ==============

Word w of a subpacket holds its bits 256w to 256w + 255 (32w to 32w + 31 for
the sign buffer), bit i of the word being bit 256w + i of the subpacket. In the
data buffer, bit 8 of the word address selects the depth bank.

The sign half is one 32-bit macro and gives a quarter of the stream's 128 bits
a cycle. The assembler therefore reads the draining half's sign words from the
start of each drain into a flip-flop FIFO of 184 words of 32 bits (46 rows of
four words). While the sign subpacket drains, the FIFO loses four words a cycle
and gains one, so a FIFO of D words carries a sign subpacket of up to 4D / 3
words at the full rate. The worst-case packet has 240 sign words and needs at
least 180, and 184 leaves a few cycles for the macro's read latency. The FIFO
fills at one word a cycle from the start of the drain. A sign subpacket that
starts before the FIFO is full waits at most for its words to be read, so a
drain of S sign words ends no later than the later of S/4 cycles after the
other subpackets and S cycles after the start of the drain, plus a few cycles
of latency. A packet with that many signs but little else is short, so the
sign FIFO never limits throughput (section 8.2).

5.2 Previous-line store and slot table
--------------------------------------

The previous-line store holds the bit-plane count M of every group of the
last packet of each slot-table entry. It is divided into 32 slots of 512
groups. One store word holds 64 counts of 4 bits, and a slot is 8 words.

The slot table in the register bank has one entry for each (stream,
component, line), with a valid bit and a first slot. Group n of a packet whose
entry is valid lives at word (8 x first_slot + n / 64) mod 256, in bits
4(n mod 64) + 3 to 4(n mod 64) of that word. An 8K line takes four slots and a
4K line two. Two 8K streams with one-line precincts need 24 slots and keep the
state of every line. Eight 4K streams would need 48 slots, so only 16 of their
24 lines can keep state. Overlapping entries are not detected.

For a packet with a valid entry, the store is read at each of the packet's
positions and the packet's own counts M are written back at the same
positions, whether or not a band is predicted. Positions in the packet's last
word beyond its last group keep their values. The read runs one word ahead of
the lanes, so a lane never waits for the store. When a packet starts while the
previous packet of the same entry is still writing back, the new packet waits
for the write-back to end.

Each entry has a primed flag in the core. The flag is set when the last beat of
a packet that sampled its entry valid leaves the link register, unless a
slot-table write took effect after that packet sampled its entry. It is cleared
by ``rst_n``, by a write to any slot-table entry (every flag), and by the abort
of a packet that uses the entry. A band line of a packet whose entry is valid but not primed is coded
without prediction and is not counted as an error. A band line with ``vpred``
set whose packet has no valid entry is coded without prediction, and
``NOSLOT_ERR`` counts it when ``CTRL.pred_enable`` is 1. The count is taken
when the band line's first beat leaves the link register, so it stands even if
the packet is later aborted or lost (Sourwood-XSE interface, section 2, gives
the band lines of a packet lost to ``rst_n``). After an abort or ``rst_n`` the
store positions of the groups that the link took for the packet hold
unspecified counts; its entry is then not primed, so no packet predicts from
them. ``axil_rst_n`` returns every slot-table entry to invalid, so no
packet predicts after it until the table is written again, and that write
clears every primed flag. The RTL may clear the flags in the first cycle of
``axil_rst_n``, so a packet whose first beat leaves the link register while
its entry still reads valid may be coded with or without prediction. The
packet's header says which, so the stream decodes either way.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has two speed grades on one layout, and one GDS serves both. In the
1 GHz grade the core clock ``clk`` runs at 1 GHz (1.000 ns) and the register
clock ``axil_clk`` at 500 MHz (2.000 ns). In the 900 MHz grade they run at
900 MHz (1.111 ns) and 450 MHz (2.222 ns). Both grades are timed at SS, 0.63 V
and 100 C with 5% on-chip variation, with the same port budgets, uncertainty
and derates. The constraints take the grade from ``XSE_GRADE`` (``1ghz`` or
``900mhz``), which each sign-off configuration sets, and the layout flow runs
at 1 GHz. The gateway's clock unit makes ``axil_clk`` by dividing ``clk`` by
two, and both arrive with their rising edges aligned. Paths
between the two clocks are ordinary synchronous paths, timed together, and need
no synchronizer. Only the register bank and the AXI4-Lite port run on
``axil_clk``. The error counters count on ``clk`` and are read over the
synchronous path.

Because the two clocks reach the block on separate ports, their edges can
differ at the pins. The skew between ``clk`` and ``axil_clk`` at the block's
pins must stay within 20 ps, in either direction and at every corner. The
constraints add these 20 ps to the setup and the hold uncertainty of every path
between the two clocks, in both directions, on top of the capturing clock's
own uncertainty, as shown in the table below.

.. table:: Uncertainty of paths between the clocks

   =======================  ==========  ==========
   Path                     Setup, ps   Hold, ps
   =======================  ==========  ==========
   ``clk`` to ``axil_clk``  87          30
   ``axil_clk`` to ``clk``  53          30
   =======================  ==========  ==========

6.2 Resets
----------

Each reset passes through its own two-stage synchronizer, which samples the
reset pin on the rising edges of its clock. The synchronized reset is asserted
at the second rising edge after the pin falls and released at the second rising
edge after it rises, so it changes only just after a clock edge. In scan shift
(``test_mode`` = 1) the synchronizer is bypassed. Every other flip-flop has a
synchronous reset, because the kit's scan flip-flops have no asynchronous
reset. A reset pin must therefore stay asserted for at least three cycles of
its clock, with the clock running.

Every ready and valid output is ANDed after its flip-flop with its own domain's
synchronized reset, so it falls just after the edge at which that reset is
asserted, and the logic behind the port spends the following edge in reset. A
handshake at the first or second edge after the pin falls is an ordinary
transfer, seen alike on both sides of the port. Assertion is synchronized as
well as release because a ready or valid output that fell straight from the pin
could fall inside the receiver's setup window, and the two sides would then
disagree on whether the beat was taken. A reset of one domain alone has the
outcome given in the table below.

.. table:: Reset of one domain

   ==================  ==========================================================
   Event               Outcome
   ==================  ==========================================================
   ``rst_n`` alone     The coding pipeline, line-above control, packers,
                       buffer state and assembler go idle, and the primed flags
                       are cleared. ``coef_ready`` and ``m_axis_tvalid`` fall
                       when the synchronized reset is asserted and stay low
                       until the first cycle after it is released. Every packet
                       of which a beat was accepted at the coefficient port
                       up to the last edge before ``coef_ready`` fell, and
                       that by that edge was neither sent whole (its
                       ``m_axis_tlast`` beat taken) nor aborted by a framing
                       violation (a packet whose violating beat was
                       accepted by that edge counts as aborted), is lost,
                       and ``RESET_LOST`` counts it. The core holds at
                       most four such packets (one whose tail waits in the
                       output path, one in each half and a first beat in
                       the link register), so one ``rst_n`` adds 0 to 4. The
                       count is exact: a first beat still in
                       the link register or the skid head counts, a
                       last beat taken inside the stream when
                       ``m_axis_tvalid`` is already low does not end its
                       packet. The input resynchronizes on
                       ``packet_first``. If a packet was open on the stream, the
                       first beat after release closes it: ``m_axis_tlast`` 1,
                       ``m_axis_tkeep`` zero, ``m_axis_tdata`` zero, on the open
                       packet's ``m_axis_tdest``, and ``RESET_CLOSE`` counts it.
                       Modes, the slot table and the counters are kept.
   ``axil_rst_n``      Registers return to their defaults at the first
   alone               ``axil_clk`` edge after the synchronized reset is
                       asserted, and the counters at the first ``clk`` edge,
                       so ``CTRL.enable`` is 0. Every AXI4-Lite ready and valid
                       output falls when the synchronized reset is asserted.
                       The core finishes the packet
                       in progress and then holds ``coef_ready`` low.
   Both together       As both of the above, and the stream's open flag is
                       cleared.
   ==================  ==========================================================

The stream's open flag and its ``tdest`` live in flip-flops that ``rst_n``
alone does not reset, so that the closing beat can be sent. They are cleared
only when both synchronized resets are asserted together, so power-up must
assert both resets together. Because that clears the open flag without a
closing beat, the RTP packetizer must be reset with them. The error counters
also survive ``rst_n`` and are cleared by ``axil_rst_n``, so they too have a
defined value after power-up.

6.3 Mode changes
----------------

A packet takes ``CTRL`` and its slot-table entry with its first beat, at the
edges that interface section 2 gives. Clearing ``CTRL.enable`` stops acceptance
after at most one beat of the next packet, which is held until ``enable`` is set
again. A packet that has started always finishes with the modes it sampled.

More generally, a first beat is held in the input stage while no buffer half is
free, while ``enable`` is 0, or while the previous packet of its slot-table
entry is still writing back, and at most one beat of the held packet is
accepted.

6.4 Clock trees
---------------

The ``clk`` tree is rooted at the ``clk`` pin on the west edge of the logic
band. One root buffer drives a balanced tree of BUFx4 to BUFx12 levels over the
whole core, and its leaves drive clusters of sinks at most 40 um across. The
logic band's registers hang on leaves inside the band. The four data columns of
the south band and the pairs of the north band are reached by branches of the
same tree, whose leaves in the pair channels drive the capture registers, and
the 16 SRAM clock pins are sinks of that tree too. The 235 clock gates of the
RTL and those that synthesis infers (below) are placed at the centre of the
registers that they clock before the tree is built, so that each gated branch
starts inside its own cluster. The ``axil_clk`` tree
is rooted at the ``axil_clk`` pin on the north edge and serves the 379
registers of the register bank. The tree is built with a skew limit of 30 ps at
SS, and three groups of sinks are given a planned offset from the mean
register arrival, as listed below.

.. table:: Planned offsets in the clock trees, at SS

   ========================  ==========  ==================================================
   Sinks                     Offset, ps  Reason
   ========================  ==========  ==================================================
   SRAM clock pins           -40         hold of the SRAMs' inputs, see below
   Registers fed from data   -20         hold of the input ports, where the register's
   ports                                 setup slack at placement is at least 150 ps
   ``axil_clk`` registers    0 (+-10)    hold of the paths between the clocks
   ========================  ==========  ==================================================

Hold is met at its cause where the tree allows it. The slack kept at
sign-off is 13 ps at FF, which is the 10 ps that the chip's flat timing may
take from the block and 3 ps for what sign-off extraction reads beyond the
flow's own. The hold ECO at the end of layout keeps 17 ps by the flow's own
extraction, because on the 1 GHz layout sign-off read up to 4.7 ps less than
the flow on register pairs launched behind a clock gate (run record r22,
design review R78). The hold arithmetic at FF for a path from one scan flip-flop to the next,
with no cell between them, is given below.

.. table:: Hold budget of a register pair at FF

   ==============================================  ===========  ================================
   Term                                            ps           Source
   ==============================================  ===========  ================================
   Clock-to-output of SDFH, QN, light load         +24 to +35   Liberty, SLVT to RVT
   Hold time of D or SI, falling data              -10          Liberty, 20 to 80 ps data slew
   Hold uncertainty                                -10          constraints
   Slack kept at the end of layout                 -13          this section
   Derate on the clock paths below their last      -3 to -15    5% of each side, sibling
   common buffer                                                leaves to a split two levels up
   Left for skew                                   -12 to -1
   ==============================================  ===========  ================================

A pair with nothing between its flip-flops therefore needs one hold buffer
unless both share a leaf and the launching flip-flop is not SLVT. No D pin of
the design is fed straight from a QN, so such pairs are shift paths only. One
cell with its wire adds about 12 ps at FF, so a path through one cell meets
hold between sibling leaves and may need a buffer where its leaves split
higher. The arithmetic would ask for a tree skew of about 15 ps at SS, but a
tree built to 15 ps took 3,651 clock buffers against 1,965 at 30 ps, and the
hold repair at the tree step then added about as many buffers (1,139 against
1,132, run record r14, section 2), because the ends that miss lie on leaves
that split high or at the input ports, which no skew limit removes. The limit
therefore stays at the 30 ps of release 1.0. The clusters span up to 40 um,
against 30 um in release 1.0, which halved the clock buffers of the built
tree (run record r14) and puts more register pairs on one leaf.

The scan chains are ordered after the tree is built, leaf by leaf in the order
of a walk through the tree, so that each shift path joins two flip-flops on one
leaf, or on two sibling leaves at a leaf boundary. The walk is cut into seven
near-equal ``clk`` chains, and the ``axil_clk`` chain takes that tree's
registers. A chain starts and ends wherever the walk is cut, so the nets to the
scan pins can be long. Placement repair buffers them, and they are timed in
both modes.

The SRAMs hold their inputs for 50 ps after the clock, and their view is
typical only (section 5). For write data launched by a register, the hold
slack at FF is the SRAM's lead plus the register's clock-to-output and the path
delay, less 50 ps of hold, 10 ps of uncertainty, the 13 ps kept and about 5 ps
of derate on the two clock paths. With no lead, a path must take about 43 ps
beyond the clock-to-output, which in release 1.0 cost 545 endpoints at the
clock tree step, where the SRAM clock pins came 22 ps after the registers. The
lead of 40 ps at SS comes to at least 20 ps at FF, which leaves a path about
23 ps, and most write paths have that in wire alone. At SS the lead takes 40 ps
from write paths, which keep over 290 ps of setup (release 1.2), and gives 40 ps to read
paths, which start with the SRAM's read delay of 218 ps (240 ps with the
constraints' 10% derate) and also keep over 600 ps. The lead lengthens the
tree, because the SRAM clock pins lie about 120 um from the nearest registers
and the registers' side of the tree waits for them.

Data ports are timed from the mean register arrival with a minimum delay of
zero. The reference register and the capturing register share no clock buffer
below the root, so the derate of both whole paths is charged, about 20 ps at
FF. An input path must then take the hold time, 10 ps, the 13 ps kept and the
derate, about 50 ps, against about 25 ps for an input buffer and one gate. The
registers that capture from data ports are built 20 ps ahead of the mean where
their setup slack at placement is at least 150 ps, and hold repair pads the
rest. A register that also captures from other registers loses that much setup
on those paths, which is why the condition on slack stands. The lead also
costs hold on the paths that such a register launches, since its data leave
up to 20 ps early; the worst hold path of the 1 GHz layout starts at a link
register (``u_input.link_side[21]``), and hold repair pads these paths
(design review R79).

Paths between ``clk`` and ``axil_clk`` carry 30 ps of hold uncertainty
(section 6.1), and the two trees share no buffer, so the derate of both whole
trees is charged as well, about 20 ps at FF. With the two trees built alone,
``axil_clk`` reached its registers about 110 ps before ``clk`` reached its own
at SS, and the register bank's paths into the core missed hold by up to 85 ps
at the clock tree step of release 1.0 (``u_regs.toggle[4]`` to
``u_regs.toggle_seen[4]``). The ``axil_clk`` tree is therefore delayed at its
root by a chain of buffers until the two means agree within 10 ps at SS at the
tree step. Routing and repair then move the means apart again by up to about
30 ps, and hold repair covers the crossing paths in both directions.

Synthesis turns the enables of registers into clock gates where eight bits
or more share an enable, with the RTL's gate cell (ICGx2, LVT), which layout
repair may resize. Measured at
the workload on the release 1.2 layout, the flip-flops were the largest part
of the logic's power, 13.0 mW of 24.6 mW, and the 4,017 flip-flops with an
enable took 4.4 mW of it with their clocks running at every edge behind a
feedback multiplexer (run record r18, section 2). Synthesis gates 2,070 of
those bits with 155 gates; it leaves 906 bits in sets under eight and 84
whose enable comes late or untimed with their multiplexers. The gates'
enables are timed by the clock-gating checks of both modes, and the scan
swap joins each inferred gate's test enable, which synthesis ties low, to
``scan_en``, so that shift clocks every register. A gated branch is balanced
against the rest of the tree like the RTL's gated branches. The planned
offsets are set on the same pins as before, on the clock pin of each input
register whether or not a gate stands before it.

Gated branches are balanced against the free ones coarsely, and a leaf with
a planned offset can come out earlier than its plan. After the tree is built,
any two ``clk`` leaves whose drivers lie within 30 um of each other
(Manhattan) and whose mean register arrivals at SS differ by more than the
tree's limit of 30 ps are evened out: the earlier leaf gets a BUFx4 before
its driver, or before the clock pin of a gate that drives it, and every pair
is checked again, for up to three rounds. A BUFx4 adds 24 to 33 ps at SS.
The comparison takes raw arrivals, as the bar below does, so that the
evening-out can take back part of an input register's lead of 20 ps, and
hold repair then pads that register's input paths (design review R55).
Compared against the planned offsets instead, a trial layout got no buffer
and missed the bar with 47.3 ps. Run record r18 gives the buffers and the
largest neighbouring skew of the released layout.

The tree's insertion delay and size follow from these choices. Run record r14
gives them for release 1.2 against release 1.0, and run record r18 for
release 1.4 against 1.1 and 1.2, with the power of each group at the
workload.

The own clock check holds the routed trees to the bars below. Arrivals are the
timer's late arrivals at each pin.

.. table:: Clock tree bars

   ================================================  ======  ==========
   Figure                                            Corner  Bar
   ================================================  ======  ==========
   Insertion delay of ``clk``                        SS      400 ps
   Spread of arrival over every ``clk`` sink         SS      100 ps
   (registers and SRAMs)
   Skew between the mean arrivals of neighbouring    SS      45 ps
   leaves of ``clk`` (leaf buffers within 30 um)
   SRAM lead against the mean register arrival       SS      60 ps most
   SRAM lead against the mean register arrival       FF      20 ps least
   ``axil_clk`` mean against ``clk`` mean            SS      40 ps
   ================================================  ======  ==========

The neighbouring-leaf bar is the tree's limit of 30 ps and 15 ps that routing
may add. The ``axil_clk`` bar is the 10 ps of the tree step and the 30 ps that
routing and repair were seen to add.

7 Errors and counters
=====================

The counters below are 16 bits wide. The error counters saturate at 65,535;
``PACKETS`` wraps. Each is cleared by ``axil_rst_n`` and by a write to its
address. From release 1.5 each counter has an overflow flag in bit 31, set when
an increment does not fit in 16 bits and kept until the counter is cleared
(Sourwood-XSE interface, section 4.2).

.. table:: Counters

   ===============  =================================================
   Counter          Counts
   ===============  =================================================
   ``FRAME_ERR``    packets aborted by a framing violation, and runs
                    of beats discarded after ``rst_n`` (section 2.3)
   ``NOSLOT_ERR``   band lines with ``vpred`` and no valid entry
   ``RESET_LOST``   packets lost to ``rst_n``
   ``RESET_CLOSE``  closing beats sent after ``rst_n``
   ``PACKETS``      packets sent whole
   ===============  =================================================

``FRAME_ERR_SIDE`` keeps the sideband of the beat counted first by
``FRAME_ERR`` since it was last cleared, with a valid bit. It is loaded at the
``clk`` edge at which ``FRAME_ERR`` takes that count, and is cleared with the
counter by ``axil_rst_n`` and by a write that clears ``FRAME_ERR``. When the
clear and a count meet at one edge, the count's beat is taken, as the counter
keeps the count. Later counts leave it unchanged. Like the counters, it
survives ``rst_n``. It holds no count of its own, so it does not feed
``IRQ_STATUS``.

``irq`` is high while any error counter whose bit is set in ``IRQ_ENABLE`` is
not zero. The counters are held at zero while ``axil_rst_n`` is asserted, so an
event in that time is lost. When both resets are released together, the core
leaves reset about two ``clk`` cycles before the register bank. A beat is
counted two edges after it is taken (interface section 4.1), so the first
beat that the core can take is counted after the bank has left reset, and no
count is lost.

8 Latency, throughput and sizes
===============================

8.1 Fixed paths
---------------

Two paths are fixed by the architecture. The fill-pointer update of each
packer takes one cycle: a 9-bit add of the pointer and the beat's bit count,
and a compare for a full word. Shifter selects take registered copies of the
pointer in later cycles. A buffer read reaches the output port within four
cycles: the address register, the capture register at the macro (read data
registered at once), the alignment register and the output register. The
header and the significance flags take the same four stages. The first byte of
every read therefore leaves four cycles after the read is issued. The second
16 bytes of a 256-bit word follow a cycle later, and a chunk that ends short
of a 16-byte beat waits one cycle in the alignment register for the next chunk.

The output register's skid queue counts its entries with one add. Because
``m_axis_tready`` arrives late in the cycle, the next count is formed both
for a taken beat and for a held one, and the handshake only selects between
them. The queue and the output register change in the same cycles as before.

The sign buffer is read ahead into the sign FIFO (section 5.1), so its macro
read is not on the output path. A sign word read from the macro is registered
at once and written into the FIFO at the next edge. The drain's read of a FIFO
row then takes the same four stages to the port. How long a word waits in the
FIFO depends on the packet, and is not a fixed path.

At the ports both paths show in the fill latency, measured with the output
idle and ``m_axis_tready`` high. When a packet's last beat is accepted at clock
edge n, the output register takes its header at edge n + 20, so the header's
handshake completes at edge n + 21. The fill latency is therefore exactly 20
cycles, made up as shown below. Within a packet, the link accepts one beat every cycle while a
half is free and ``coef_valid`` is high.

.. table:: Fill latency

   ===================================================  ==========
   Stage                                                Cycles
   ===================================================  ==========
   input stage (skid head, decode; the link register    2
   takes the beat at the accepting edge)
   coding lane                                          4
   significance hold (count path)                       2
   packer compaction                                    2
   fill-pointer update                                  1
   packer merge and word write                          3
   half close                                           1
   assembler start (address register)                   1
   read path (SRAM, capture, alignment, output)         4
   ===================================================  ==========

8.2 Throughput
--------------

Two 8Kp60 4:4:4 streams need 11.94 G coefficients/s, 13.27 a cycle at 900 MHz,
or 83% of the four lanes. A packet fills a half in one cycle a beat, 480 cycles
for an 8K line. It drains in at most one cycle for each 16 bytes of the
packet, plus a cycle for the header, up to three for subpackets that end short
of a 16-byte beat (section 8.1) and four for the changeover, or in the time
that section 5.1 gives for its sign words where that is longer. Fill and drain
overlap because the halves form a ping-pong. Each packet therefore takes the longer of its own
fill and the previous packet's drain. The load is kept over a run of packets
while those times add up to no more than 579 cycles a packet, the time that
7,680 coefficients take at 13.27 a cycle. A packet alone keeps the load up to
about 9.5 coded bits a coefficient, and a heavier packet can be balanced by
lighter ones, whose time is their 480-cycle fill.

The cases below are measured by the testbench's workload runs. A sign
subpacket leaves at the full stream rate once the drain has run a cycle for
each of its words (section 5.1), as it does in every case of the table below.

.. table:: Throughput of three-component runs of 8K packets

   ================================  ===============================  ==========
   Coded bits a coefficient          Cycles for three packets         Limit met
   (luma, chroma, chroma)            (23,040 coefficients)
   ================================  ===============================  ==========
   7.9, 7.9, 7.9                     about 3 x 480 = 1,440            yes
   11.9, 5.9, 5.9                    about 714 + 5 + 480 + 480        yes
                                     = 1,679
   13.5, 4.5, 4.5                    about 810 + 5 + 480 + 480        no
                                     = 1,775
   ================================  ===============================  ==========

The limit is 1,736 cycles for three packets, the 13,271 coefficients a
thousand cycles of two 8Kp60 streams. The last case stalls the input although
the stream averages 7.5 bits a coefficient, because the ping-pong halves bind
the rate packet by packet, which misses the requirement.

8.3 Size
--------

The planned size is about 50,000 cells at four lanes. The first synthesis of
the full RTL counted 48,712 cells with 15,920 registers and 7,999 um2 of cell
area (run record r01), within 3% of the plan, so the plan stands at four lanes
and the planned size is taken as 48,700 cells. In trial syntheses of the
units alone, the largest were the assembler with the sign FIFO (about 11,600
cells), the data packer (about 10,000), the buffers with their capture
registers (about 6,600), the count packer (about 6,300) and the four lanes
(about 4,400).

The sign FIFO then grew from 96 to 184 words (section 5.1). Synthesis of the
RTL frozen with it counted 53,200 cells with 18,804 registers and 9,079 um2 of
cell area (run record r07), so the planned size is corrected to 53,200 cells
and the outline follows from that cell area (section 9).

9 Floorplan
===========

The block is a 3:2 rectangle standing upright, so that two 84-um macro bands
and a logic band between them stack from north to south. The core area is
(macro area + cell area) / 0.56, with 20,365 um2 of macros. The exact outline
is fixed at RTL freeze from the measured cell area.

.. table:: Floorplan regions

   ================  ==========================================================
   Region            Contents, west to east
   ================  ==========================================================
   North band, 84    previous-line pair above the lanes, the two count pairs,
   um                a pin corridor for AXI4-Lite, the sign pair near the
                     assembler
   Logic band,       link registers, lanes stacked north to south, line-above
   about 100 um      control, packers, register bank under the corridor,
                     assembler and output registers
   South band, 84    the four data pairs, each half's two banks side by side
   um
   ================  ==========================================================

The two macros of a pair face a shared pin channel of 11 um that holds the
capture registers, write drivers, hold buffers and taps, and no cell lies more
than 30 um from a tap. North-band pairs stand in MY and R0. A macro's read
ports lie in the lower 37 um of its pin edge, so south-band pairs stand in R180
and MX, which turns the read ports towards the logic band. With 8-um channels
and upright south pairs, the read select of the four data pairs sat at the
channels' south ends and global routing overflowed there (run record r10). The
south band needs 4 x (2 x 16.72 + 11) + 3 x 2 = 183.8 um of the 187.27-um core,
which the floorplan script checks. If the core is too narrow, one data pair
moves into the north band.

Each data pair's 256 capture registers stand in a placement region of their
own: the pair's channel between its two macros' halos, from 38 um below the
band's edge, which covers the read ports, to 4 um above it. Without the
regions the placer drew the outer pairs' capture registers up to 70 um
towards the read select above the inner pairs, and their read data crossed
the inner macros on M6. The read select of the four pairs, which takes each
output bit from all four pairs and both halves of a word, gathers above the
two inner pairs. A soft placement blockage keeps the band's first 6 um free
above the two inner macros between the inner pairs' channels, so that the
select and its wires stand higher in the band, while the channels' mouths
stay open to the capture registers. Packed into those
rows, its wires spilled over the inner macros on M6, the only horizontal
layer free above a macro, and global routing overflowed on gcells of the
macros' pin edges whose M6 capacity is 3 or 4 tracks after the adjustment,
against 6 or 7 elsewhere (run record r18, section 3). With those rows free,
the select packed against the blockage's upper edge and overflowed there, so
the next 6 um of rows are filled to 60% at most during global placement.
Legal placement keeps every other cell out of a region, so each spare cell
whose centre falls in a capture region joins that region, to keep every site
within reach of a group.

At 1 GHz the placement packs the multiplexer logic tighter, and global routing
went over the reserve by a few tracks at gcells of AO32x1 multiplexers (the
line store's collect words, the data packer's merge window) and at the lower
ends of the pair channels. Each AO32x1 therefore keeps one free site on its
right, and global placement judges its routes against the same reserve that
the overflow gate uses (25% of M2 and M3, 15% of M4 to M7), not against the
raw tracks. A residue of one to twelve tracks, which moves from one layout
to the next, was not removed (run record r22).

The coefficient pins sit on the west edge of the logic band and the stream
pins on its east edge; AXI4-Lite and ``irq`` sit on the north edge in the
corridor.

10 Power
========

The grid carries VDD and VSS on M1 and M2 rails and on straps in M8
(horizontal) and M9 (vertical) only, with stacked vias down to the rails and to
the macros' M4 pins. Signals use M1 to M7. Static drop must stay within 3% of
the supply on each rail, at the sustained workload's power with 3 mW a macro.

The straps are listed below. The M8 straps run unbroken across the whole core,
macro bands included, so that current spreads sideways over the macros and not
only along the M9 strap above each one.

.. table:: Power straps

   =====  ==========  ==========  ===================================================
   Layer  Width, um   Pitch, um   Placement
   =====  ==========  ==========  ===================================================
   M9     1.6         5.4         a VDD and a VSS strap in each pitch, stacks to M2
                                  and to the macros' M4 pins
   M8     0.12        1.08        midway between two rails, clear of the stacks
   =====  ==========  ==========  ===================================================

The feed points are the gateway's flip-chip bumps over the slice. The
requirements give no bump pitch, so the block assumes VDD and VSS bumps each at
a 50 um pitch, VSS offset by half a pitch in both directions, on 16 um pads,
with the sites centred on the die. These figures are taken from the sign-off
command's notes on closing ASAP7 blocks (section "asap7, at 20,000 cells and
more"), which used 50 um between each rail's bumps and 16 um pads. Chip
integration must confirm them, and a coarser plan needs the drop checked
again. Each bump feeds the M9 straps of its net across its pad.

11 Test
=======

Full scan uses eight chains, one of them for the ``axil_clk`` registers.
Flip-flops are swapped for scan flip-flops after the floorplan and stitched by
placement after a first global placement. The kit's scan flip-flop has only an
inverted output, so the chains invert. The reset synchronizers stay out of the
chains and are bypassed by ``test_mode``. Clock gates are ICG cells with their
test enable on ``scan_en``, on the lane pipelines, packers, capture registers
and register bank, and on the registers whose enables synthesis turns into
gates (section 6.4), whose test enables the scan swap joins to ``scan_en``.

12 Release history
==================

Release 1.0 is commit 0b799f8 (tag ``v1.0``), the first layout of the block,
signed off and handed off by release run r11. Release 1.1 is commit 96eee2a
(tag ``v1.1``), signed off and handed off by release run r13. It added the
``FRAME_ERR_SIDE`` register (sections 2.3 and 7) and changed no port, pin,
clock, macro or mode.

Release 1.0 has no spare cells, so release 1.1 was made as a functional ECO on
the routed 1.0 layout. The 1.0 sources were left as they were, and the RTL,
model and testbench change was a patch applied to a copy. The copy was
synthesized by the unchanged synthesis script, and its netlist was the
reference for equivalence. The new cells carry the prefix ``eco1_`` and were
legalized into the fill's sites with every 1.0 cell locked. Only nets that
gained or lost a pin were routed again. Each new register was a scan flip-flop
on a leaf of the ungated ``clk`` tree, like the ``FRAME_ERR`` pulse and the
counters. The 49 new flip-flops joined one ``clk`` chain as a single segment
in nearest-neighbour order, which changed that chain's polarity.

The change was estimated at 194 cells from the gates that it needs in the
kit's cells, and the goal was twice the estimate, 388 cells. The ECO added 192
cells and moved or removed none. The nets routed again were bounded at 565,
the 388 nets that the new cells can drive and 177 nets of 1.0 that can gain or
lose a pin, and 365 were routed again.

Release 1.2 is a new base layer of the same block. The ``FRAME_ERR_SIDE``
logic is part of the sources and is built with the rest of the design. Ports,
pins, outline, macros, modes and limits are those of release 1.0, and the 563
pins are placed from the pin table of the 1.0 abstract. The clock trees are
built for hold (section 6.4), and 79 groups of spare cells are spread over the
core so that a later change can be made in the metal layers alone
(Sourwood-XSE integration notes, section 10). The layout of release 1.2 is
run record r14, and its release run is r15. Released versions are rebuilt from
their commits by ``make release-build``.

Release 1.3 is the layout of release 1.2 signed off again with a corrected
testbench. Runs of the testbench at seeds 1 to 64 showed ``core_reset``
failing at 11 seeds. Every cause lay in the testbench's reset accounting or
its stimulus, none in the RTL (design review R38 to R42), so no ECO was made
and the spare cells are still unused. Section 2.3 and the interface document
(Sourwood-XSE interface, section 2) now state the counts that the testbench
had to guess: a broken first beat inside the discard run after ``rst_n``, and
the band lines of a packet lost to ``rst_n`` in ``NOSLOT_ERR``. The RTL, the
flow and the layout are those of release 1.2.

Release 1.4 is a new layout of the same RTL, brought back under the power
goal of 113.3 mW and to zero global-route overflow. Synthesis gates the
registers of shared enables (section 6.4), each data pair's capture
registers stay in their channel, the read select's first rows are kept free
and the next ones filled to 60% at most (section 9), global routing keeps
less of M4 to M7 in reserve, and neighbouring clock leaves are evened out
after the tree is built (section 6.4). Its sign-off reads 111.79 mW, +80.8 ps
of setup at SS and +13.7 ps of hold at FF, with no global-route overflow
(run record r18). The changes were reviewed with concrete cases (design
review R43 to R62).

Release 1.5 adds the counters' overflow flags (section 7) as a metal-only
change of the 1.4 layout, made from its spare cells. Section 12.1 gives the
change.

Release 2.0 is a new layout of the release 1.5 function, whose overflow
flags now stand in the sources, for a 1 GHz speed grade. The ports, the 563
pins, the outline, the macros, the modes and the port budgets are those of
release 1.0, and the one layout and GDS are signed off at 1 GHz and at
900 MHz (section 6.1). The release changes one path in the RTL (section 8.1),
pads the multiplexer cells in placement (section 9), and keeps the clock plan
of section 6.4. Run record r22 gives the failing endpoints of the 1.5 layout
at 1 GHz by class, the causes, the attempts and the figures at both grades.

Release 2.1 is a new layout of release 2.0 with two faults of its RTL
mended, and the same ports, pins, outline, macros, modes, port budgets,
flow and clock plan. A packet during which a slot-table write takes effect
no longer primes its entry (section 5.2), so the next packet of a moved
entry is coded without prediction instead of against another line's counts.
``RESET_LOST`` counts every packet lost to one ``rst_n``, of which there
can be four (section 6.2), instead of saturating at three. Neither change lies on a path that
limits either grade. The block is laid out again from the sources rather
than changed in the metal layers, which keeps every spare group whole for a
later change. Run record r24 gives the layout and its figures at both
grades.

12.1 Overflow flags in the metal layers
---------------------------------------

Each flag is a register on ``clk`` beside its counter. With ``keep`` low in
reset and in the counter's clearing cycle, and ``carry`` high when the sum of
section 7 does not fit in 16 bits, the next flag is ``keep & (flag | carry)``.
Read data bit 31 takes the flag of the counter that is read, ORed into the
bit's 1.4 logic, which carries ``FRAME_ERR_SIDE`` bit 31. The RTL, model and
testbench change is a patch applied to a copy of the 1.4 sources, which stay
as they are. The patched copy is synthesized by the unchanged synthesis step.

The spare flip-flop has only an inverted output, so each flag register takes
an AOI22 whose inputs are the inverted flag, the inverted carry and the
inverted ``keep``. A script simulates the 1.4 netlist and the patched
synthesis on the same register values and finds the 1.4 nets that already
carry a function of the new logic. The following were found for every
counter: the inverted read select (the counter's address, ``read_go`` and the
reset), the carry for the saturating counters (the saturation condition), and
the clear pulse or ``keep`` itself. ``PACKETS`` wraps, so its carry is not in
the 1.4 netlist and is built from the carry into bit 15 and bit 15.

.. table:: Logic of the change in spare cells

   ========================  =====  =============================================
   Function                  Cells  Kind
   ========================  =====  =============================================
   flag registers            5      SDFH, clock from the nearest ``clk`` leaf
   flag next state           5      AOI22
   inverted carry            6      INV, and NOR2 for the ``PACKETS`` carry
   inverted ``keep``         6      INV for ``FRAME_ERR``, NAND2 of reset and
                                    inverted pulse for the others, with an INV
                                    for ``RESET_LOST``, whose pulse is at hand
                                    only uninverted
   read data bit 31          6      two OAI22, three NOR2, one NAND2
   ========================  =====  =============================================

The estimate written before the ECO was run is 28 cells in at least five
groups (five AOI22 and five flip-flops, one of each to a group) and 84 nets
routed again: 28 new nets, 21 nets of 1.4 that gain a pin, five clock leaf
nets, five scan enable nets, five scan nets, and at most 20 tie nets of the
groups used. The bar on nets routed again is twice the estimate, 168 nets.
Each flag joins the ``clk`` chain of the nearest register ahead of it, which
changes that chain's length and polarity. Its scan enable and clock come from
the nearest register on the ungated ``clk`` tree.

The flags' read path reaches the read data register on ``axil_clk``, whose
tree arrives about 40 ps after that of ``clk`` at FF, through three gates, and
missed hold by 17.3 ps on global routes. Two spare buffers each go in after the gates that
carry only flags, ahead of the OR with the 1.4 logic of bit 31, which has hold
buffers of its own. The ECO takes the spare cells below, 32 of the 790 logic
spare cells, from seven groups. Every cell, master and place of 1.4 is kept,
and 83 nets are routed again against a bar of 168 (run record r20). The ECO
stage counts 78 nets whose pins changed. The sign-off command's comparison
with the 1.4 layout counts 83, since the router also moved five neighbouring
wires.

.. table:: Spare cells taken by release 1.5

   ============  =================================================================
   Group         Cells taken
   ============  =================================================================
   spare_g054    SDFH (``FRAME_ERR`` flag), AOI22, two INV, NAND2 (``NOSLOT_ERR``
                 clear), OAI22 (read of the first two flags)
   spare_g057    every logic cell: SDFH (``NOSLOT_ERR`` flag), AOI22, two INV,
                 two NAND2, two NOR2, OAI22 and the BUF, for ``NOSLOT_ERR``,
                 the ``RESET_LOST`` clear and the read path
   spare_g060    SDFH (``RESET_CLOSE`` flag), AOI22, INV, NAND2
   spare_g061    SDFH (``RESET_LOST`` flag), AOI22, INV, NAND2 (``PACKETS``
                 clear), two NOR2 (``PACKETS`` carry, read of its flag), BUF
   spare_g073    SDFH (``PACKETS`` flag), AOI22, INV
   spare_g055    BUF (read path hold)
   spare_g078    BUF (read path hold)
   ============  =================================================================

The five flags join scan chain 6, whose length goes from 2,638 to 2,643.
Group ``spare_g057`` has no free logic cell left, and its low tie drives
nothing. Seventy-two groups are left whole. Their reach from every site is 51.5 um,
against 23.0 um with all 79, and 758 logic spare cells remain.
