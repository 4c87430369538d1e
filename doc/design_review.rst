==============================================================================
Sourwood-XSE design review
==============================================================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. Findings R1
to R8 came from that review and were fixed in the plan before the
specification was written. Findings R9 to R13 were found while the
specification was written, by working the same kind of cases through it.

The table below gives each finding with its failing case, its severity, the fix
or the reason for none, and the test or run that covers it. Test names are runs
of the top-level testbench; run names are records in runs/.

.. table:: Review findings

   ====  ==================================  ========  ================================  =========================
   Ref   Failing case                        Severity  Fix                               Covered by
   ====  ==================================  ========  ================================  =========================
   R1    An 8K packet at 7.97 bits a         high      The assembler reads the draining  test ``workload``
         coefficient with every                        half's sign words from the start  (``coef_per_kcycle``)
         coefficient nonzero above T: the              of each drain into a 96-word
         signs come from one 32-bit macro              flip-flop FIFO.
         and take 240 cycles after 417 of
         data, about 667 cycles a packet
         against 579.
   R2    A first synthesis of 57,000 cells   high      ``LANES`` stays 4 and the         first synthesis record in
         at four lanes and 51,700 at three             three-lane gearbox is dropped.    runs/; specification
         would pick three lanes, which                 The planned size is corrected     section 8.3
         carry 12 coefficients a cycle,                to the measured count.
         below the 13.27 needed.
   R3    Luma at 13.5 and chroma at 4.5      high      None in the architecture, because test ``luma_heavy``
         bits a coefficient: a luma packet             the halves form a packet          (``luma_heavy_coef_per_
         drains in 810 cycles while a                  ping-pong. The specification      kcycle``)
         packet fills in 480, about 13,017             states the per-packet condition
         coefficients a thousand cycles.               (section 8.2).
   R4    ``rst_n`` asserted at beat 6 of a   high      Sideband bit 20 is                test ``core_reset``
         15-beat band line and released                ``packet_first``; after release
         while the quantizer holds beat 7:             and after a violation the input
         beat 7 looks like a first beat and            waits for it, and ``FRAME_ERR``
         a wrong packet goes out.                      counts.
   R5    ``rst_n`` asserted 300 beats into   high      The open flag and ``tdest`` are   test ``core_reset``
         a packet on ``tdest`` 2: the                  kept through ``rst_n``; a closing
         stream is left open and the next              beat with ``tlast`` and zero
         packet goes out on another                    ``tkeep`` ends the packet, and
         ``tdest``.                                    ``RESET_CLOSE`` counts it.
   R6    ``enable`` cleared during packet    medium    Modes are sampled as the first    test ``enable``
         N: the registered ``coef_ready``              beat leaves the skid buffer; at
         takes beat 0 of packet N+1 with               most one beat of the next packet
         the old modes.                                is accepted and held.
   R7    A reset asserted 0.3 ns after an    medium    Every ready and valid output is   test ``reset_edges``
         edge: a registered ready stays                ANDed after its flip-flop with
         high until the next edge and a                its domain's synchronized reset.
         transfer is lost.
   R8    With 7,000 um2 of cells the         medium    Pair channels of 8 um, so the     floorplan report of the
         upright core is 180.5 um wide,                south band needs about 166 um;    placement run
         and four data pairs with 12-um                the floorplan script checks the
         channels need 181.8 um.                       width and moves a pair north if
                                                       it does not fit.
   R9    A dense 8K packet has 240 sign      medium    None: the FIFO covers 128 words   test ``workload``
         words. The 96-word FIFO drains at             at the full rate, and the drain   (``coef_per_kcycle``)
         4 words a cycle and refills at 1,             of about 564 cycles stays under
         so it runs dry after 128 words                the 579 that the load allows.
         and the rest leave at 32 bits a               The specification states the
         cycle: 144 cycles instead of 60.              condition (section 5.1).
   R10   After a reset, or after the slot    high      A primed flag for each entry,     tests ``core_reset`` and
         table is rewritten, the previous-             cleared by ``rst_n``, by a table  ``enable``
         line store holds counts that no               write and by an abort, and set
         decoder can know, and the first               by a packet accepted whole; an
         predicted line is coded against               unprimed entry codes without
         them.                                         prediction.
   R11   One stream with one component:      medium    The next packet of the same       test ``backpressure``
         packet N+1 of an entry starts                 entry waits until the write-back  (back-to-back packets of
         while packet N still writes back              ends (section 5.2).               one entry)
         its last word, and reads the old
         count for positions 0 to 63.
   R12   1,920 groups in 32 band lines give  medium    Framing rule F8 limits a packet   test ``framing``
         up to 272 significance runs, more             to 256 runs.
         than the 256 flag flip-flops of a
         half.
   R13   A packet that cannot start holds   low       The first beat waits in the       test ``enable``
         its first beat in the skid                    input stage; the stall rule of
         buffer, but the plan does not say             the interface document covers
         whether the link stalls for a                 every reason.
         busy half or a pending write-back
         as it does for ``enable``.
   ====  ==================================  ========  ================================  =========================
