==============================================================================
Sourwood-XSE measurements
==============================================================================

1 Design
========

Sourwood-XSE is the JPEG XS entropy encoder slice delivered as the hard block
``sourwood_xse`` for ASAP7 at 1 GHz and at 900 MHz. Its latency is set by two
fixed paths inside the block, the fill-pointer update of the four packers and
the read path from the buffers to the output stream. At the ports these paths show as
the fill latency and the drain rate (Sourwood-XSE specification, sections 8.1
and 8.2).

Every figure in this document is a count of ``clk`` cycles from RTL
simulation, with the SRAM simulation models of the repository. A figure is the
number of rising edges from the edge that samples its starting event to the
edge that samples its result. For a byte of the stream, the result is the
handshake of its beat, with ``m_axis_tready`` held high. For a sign word, it is
the word's write into the sign FIFO.

2 Unit benches
==============

The top testbench sees only the ports, so the fixed paths are measured by two
unit benches in ``tb/unit``. Each instantiates the units that hold a path,
drives them, and observes the path at its two ends. The benches are listed
below.

.. table:: Unit benches

   ===============  ==========================================  ==================================
   Bench            Units                                       Ends of the path
   ===============  ==========================================  ==================================
   fill_pointer_tb  three ``xse_packer`` instances with the     bit count at the output of the
                    count, data and sign parameters of the      compaction, to the registered word
                    top, and ``xse_sig_packer``                 address, pointer and full decision
                                                                (run count and flag write for the
                                                                significance packer)
   read_path_tb     ``xse_buffers`` with the SRAM wrappers and  read at the wrapper pins (``ce``
                    models, and ``xse_assembler`` with the      high, ``we`` low), to the
                    sign FIFO, aligner and stream output        handshake of the first byte of
                                                                each chunk read (the sign FIFO's
                                                                word write for the sign macro)
   ===============  ==========================================  ==================================

The fill-pointer bench drives random beats into every packer for 2,000 cycles,
in packets of 12 to 20 beats with idle cycles between some beats, and
compares the registers with a model of the pointer after each beat. The
significance packer advances its pointer once a run of groups closes, and
writes the run's flag in the same cycle.

The read-path bench writes three packets through the buffers' write ports,
closes each half, and drains the packets with ``m_axis_tready`` high. The
header and the significance flags have no macro, so their reads are taken at
the assembler's address register and at the flag read strobe. The sign FIFO's
row reads are taken where the address register issues them. Each sign macro
read is paired in order with the next word write of the sign FIFO, whose data
must be the word at the address read. The bench compares the whole stream with
the written words, and the packets are listed below.

.. table:: Packets of the read-path bench

   ======  ====  ==================  ==========  ==========  ==========
   Packet  Half  Significance flags  Count bits  Data bits   Sign bits
   ======  ====  ==================  ==========  ==========  ==========
   1       0     100                 1,500       70,000      3,000
   2       1     256                 7,000       2,000       7,680
   3       0     256                 59,520      115,200     7,680
   ======  ====  ==================  ==========  ==========  ==========

``make unit`` runs both benches with the four-state simulator, and each prints
one ``MEASURE`` line per figure. A bench fails if any of its figures differs
from the specified value. ``make unit-faults`` runs each bench again with
``XSE_UNIT_EXTRA_STAGE`` defined, which puts one register between the unit and
the bench's monitor (the stream port, and the sign FIFO's write for the sign
figure). That target passes only if every figure comes out exactly one cycle
above the nominal run and the bench fails on it, which all twelve figures did.
Both benches also run in Verilator with the same figures.

3 Fixed paths
=============

The specified values of the fixed paths follow from the specification, section
8.1. The fill-pointer update takes one cycle. The first byte of every read of a
buffer, the header or the significance flags leaves four cycles after the read.
The second chunk of a 256-bit word leaves a cycle after the first, and a chunk
that ends short of a beat waits one cycle in the alignment register, so both
leave after five cycles. A sign word is captured at the first edge after its
macro read and written into the sign FIFO at the second, so that figure is two
cycles. A FIFO row then takes the four stages of the other reads to the port.

The measured figures are listed below.

.. table:: Fixed-path figures

   ================================  ========  =================  ================================================
   Figure                            Measured  Specified          Run and log line
   ================================  ========  =================  ================================================
   fill_pointer_count_cycles         1         1 (section 8.1)    ``make unit``,
                                                                  ``MEASURE fill_pointer_count_cycles 1``
   fill_pointer_data_cycles          1         1 (section 8.1)    ``make unit``,
                                                                  ``MEASURE fill_pointer_data_cycles 1``
   fill_pointer_sign_cycles          1         1 (section 8.1)    ``make unit``,
                                                                  ``MEASURE fill_pointer_sign_cycles 1``
   fill_pointer_significance_cycles  1         1 (section 8.1)    ``make unit``,
                                                                  ``MEASURE fill_pointer_significance_cycles 1``
   read_header_cycles                4         4 (section 8.1)    ``make unit``,
                                                                  ``MEASURE read_header_cycles 4``
   read_significance_cycles          4         4 (section 8.1)    ``make unit``,
                                                                  ``MEASURE read_significance_cycles 4``
   read_count_cycles [1]             4         4 (section 8.1)    ``make unit``,
                                                                  ``MEASURE read_count_cycles 4``
   read_data_cycles [1]              4         4 (section 8.1)    ``make unit``,
                                                                  ``MEASURE read_data_cycles 4``
   read_second_chunk_cycles [1]      5         5 (section 8.1)    ``make unit``,
                                                                  ``MEASURE read_second_chunk_cycles 5``
   read_short_chunk_cycles [1]       5         5 (section 8.1)    ``make unit``,
                                                                  ``MEASURE read_short_chunk_cycles 5``
   read_sign_to_fifo_cycles [1]      2         2 (section 8.1)    ``make unit``,
                                                                  ``MEASURE read_sign_to_fifo_cycles 2``
   read_sign_fifo_cycles             4         4 (section 8.1)    ``make unit``,
                                                                  ``MEASURE read_sign_fifo_cycles 4``
   ================================  ========  =================  ================================================

[1] Estimate. The figure counts a macro read as one cycle, as the simulation
model does. Whether the macro's access fits the cycle at the slow corner,
1.000 ns at 1 GHz and 1.111 ns at 900 MHz, rests on the typical-only timing
model of the SRAM macros.

Every packer took its pointer update in exactly one cycle, on 928 to 1,594
updates each, and the three buffer packers filled a word on 289 to 595 of them.
The count and data words, the header and the significance flags reached the
port in exactly four cycles on every read that the bench measured (3 headers,
2 significance reads, 266 count and 732 data reads).

The two alignment figures held on every chunk. The 998 second chunks of the
significance, count and data words left five cycles after their read. Two
chunks ended short of a beat, the 13-byte significance subpacket of packet 1
and the last count word of packet 2, and both left after five cycles. A second
chunk that also ends short would be expected after six cycles and is counted
with the short chunks from the cycle after its read. None of the three packets
has one, so that case is unchecked.

All 574 sign words of the three packets were written into the sign FIFO
exactly two cycles after their macro read, each with the word at the address
read, and the 144 FIFO rows reached the port in four cycles. The time from the
macro read to the port is printed but not checked, because the wait in the
FIFO depends on the packet and is not a fixed path (specification, section
8.1). It ranged from 7 to 1,371 cycles, as the log line below shows.

.. code-block:: text

   sign_prefetch_wait: fastest 7, slowest 1371 cycles over 574 words

4 Port figures
==============

The top testbench measures the figures below at the ports. They come from
``make bench``, which runs the testbench in Verilator through the sign-off
command, and each run is named by its plus-arguments.

.. table:: Port figures

   ============================  ========  ==========================  ==========================================
   Figure                        Measured  Specified                   Run and log line
   ============================  ========  ==========================  ==========================================
   fill_latency_cycles [1]       20        exactly 20 (section 8.1)    ``test=worst_case,seed=1``,
                                                                       ``FIGURE fill_latency_cycles 20``
   beat_interval_cycles [1]      1         one beat a cycle            ``test=worst_case,seed=1``,
                                           (section 8.2)               ``FIGURE beat_interval_cycles 1``
   coef_per_kcycle [1]           15,848    at least 13,271             ``test=workload,seed=1``,
                                           (section 8.2)               ``FIGURE coef_per_kcycle 15848``
   uneven_coef_per_kcycle [1]    13,609    at least 13,271             ``test=workload,seed=1``,
                                           (section 8.2)               ``FIGURE uneven_coef_per_kcycle 13609``
   luma_heavy_coef_per_kcycle    12,929    below 13,271, a miss of     ``test=luma_heavy,seed=1``,
   [1]                                     the requirement             ``FIGURE luma_heavy_coef_per_kcycle 12929``
                                           (section 8.2)
   ============================  ========  ==========================  ==========================================

[1] Estimate, for the reason given under section 3. The fill latency contains
the packer's word write into a macro, and the other figures drain the buffers
through macro reads.

The workload run codes 7.84 bits a coefficient over its measured packets, and
the uneven load 11.9 bits for luma and 5.8 for chroma. The luma-heavy run
alternates luma packets of 12.8 and 14.0 bits a coefficient with chroma of 3.9
to 5.3. Such a run stalls the input and misses the rate that the requirements
ask for.

5 Worst-case packets
====================

Each buffer half must hold the worst-case packet (specification, section 5.1).
The top testbench's ``worst_case`` run sends two such packets back to back, so
that the second fills one half while the first drains from the other. It
reads each subpacket's size from the packet header at the stream port, checks
that the sizes add up to the bytes received, and fails unless each size equals
the specified worst case and fits its half. The second packet was taken whole
at the link (cycles 1,758 to 2,237) before the first packet's last beat left
(cycle 3,205), so both halves were in use. Both packets gave the figures
below.

.. table:: Worst-case packets

   ============  =================  ======  ==========  ===============  ========
   Subpacket     Specified (5.1)    Bytes   Words       Half's capacity  Fits
   ============  =================  ======  ==========  ===============  ========
   Significance  256 flags          32      256 flags   256 flags        yes
   Count         59,520 bits        7,440   233         256 words        yes
   Data          115,200 bits       14,400  450         512 words        yes
   Sign          7,680 bits         960     240         256 words        yes
   ============  =================  ======  ==========  ===============  ========

The figures come from ``make bench``, run ``test=worst_case,seed=1``, whose log
lines read as below for each packet.

.. code-block:: text

   WORST packet=1 subpacket=count bytes=7440 bits=59520 words=233 capacity=256 specified_bits=59520
   WORST packet=1 subpacket=data bytes=14400 bits=115200 words=450 capacity=512 specified_bits=115200
   WORST packet=1 subpacket=sign bytes=960 bits=7680 words=240 capacity=256 specified_bits=7680
   WORST halves second_taken=1758..2237 first_sent=3205

Packet 3 of the read-path bench has the same sizes and reaches the port intact
through the buffers' write ports, which shows the drain of a full half apart
from the packers.
