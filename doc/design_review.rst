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
Findings R14 to R18 came from a second review of the plan, after the RTL was
first frozen. R14 and R16 were already handled by the specification; the
others changed the design, and the RTL was frozen again with them.
Findings R19 to R28 came from a review of the release 1.1 change
(specification section 12) before its RTL was written, by a reviewer who had
no part in the change and was given the requirements, the specification
change and the ECO plan. Findings R29 and R30 came from writing the 1.1
model and testbench.

The table below gives each finding with its failing case, its severity, the fix
or the reason for none, and the test or run that covers it. Test names are runs
of the top-level testbench; run names are records in runs/.

.. table:: Review findings

   ====  ===================================  ========  =================================  =========================
   Ref   Failing case                         Severity  Fix                                Covered by
   ====  ===================================  ========  =================================  =========================
   R1    An 8K packet at 7.97 bits a          high      The assembler reads the draining   test ``workload``
         coefficient with every                         half's sign words from the start   (``coef_per_kcycle``)
         coefficient nonzero above T: the               of each drain into a flip-flop
         signs come from one 32-bit macro               FIFO, of 96 words in the plan
         and take 240 cycles after 417 of               and 184 since R17.
         data, about 667 cycles a packet
         against 579.
   R2    A first synthesis of 57,000 cells    high      ``LANES`` stays 4 and the          first synthesis record in
         at four lanes and 51,700 at three              three-lane gearbox is dropped.     runs/; specification
         would pick three lanes, which                  The planned size is corrected      section 8.3
         carry 12 coefficients a cycle,                 to the measured count.
         below the 13.27 needed.
   R3    Luma at 13.5 and chroma at 4.5       high      None in the architecture, because  test ``luma_heavy``
         bits a coefficient: a luma packet              the halves form a packet           (``luma_heavy_coef_per_
         drains in 810 cycles while a                   ping-pong. The specification       kcycle``)
         packet fills in 480, about 13,017              states the per-packet condition
         coefficients a thousand cycles.                (section 8.2).
   R4    ``rst_n`` asserted at beat 6 of a    high      Sideband bit 20 is                 test ``core_reset``
         15-beat band line and released                 ``packet_first``; after release
         while the quantizer holds beat 7:              and after a violation the input
         beat 7 looks like a first beat and             waits for it, and ``FRAME_ERR``
         a wrong packet goes out.                       counts.
   R5    ``rst_n`` asserted 300 beats into    high      The open flag and ``tdest`` are    test ``core_reset``
         a packet on ``tdest`` 2: the                   kept through ``rst_n``; a closing
         stream is left open and the next               beat with ``tlast`` and zero
         packet goes out on another                     ``tkeep`` ends the packet, and
         ``tdest``.                                     ``RESET_CLOSE`` counts it.
   R6    ``enable`` cleared during packet     medium    Modes are sampled as the first     test ``enable``
         N: the registered ``coef_ready``               beat leaves the skid buffer; at
         takes beat 0 of packet N+1 with                most one beat of the next packet
         the old modes.                                 is accepted and held.
   R7    A reset asserted 0.3 ns after an     medium    Every ready and valid output is    test ``reset_edges``
         edge: a registered ready stays                 ANDed after its flip-flop with
         high until the next edge and a                 its domain's synchronized reset.
         transfer is lost.
   R8    With 7,000 um2 of cells the          medium    Pair channels of 8 um, so the      floorplan report of the
         upright core is 180.5 um wide,                 south band needs about 166 um;     placement run
         and four data pairs with 12-um                 the floorplan script checks the
         channels need 181.8 um.                        width and moves a pair north if
                                                        it does not fit. The outline
                                                        fixed at RTL freeze (187.27 um)
                                                        later took 11-um channels
                                                        (183.8 um, run record r10).
   R9    A dense 8K packet has 240 sign       medium    First none, since the packet       test ``workload``
         words. The 96-word FIFO drains at              alone still met 579 cycles. R17    (``coef_per_kcycle``)
         4 words a cycle and refills at 1,              showed a load that it misses, and
         so it runs dry after 128 words                 the FIFO now holds 184 words.
         and the rest leave at 32 bits a
         cycle: 144 cycles instead of 60.
   R10   After a reset, or after the slot     high      A primed flag for each entry,      tests ``core_reset`` and
         table is rewritten, the previous-              cleared by ``rst_n``, by a table   ``enable``
         line store holds counts that no                write and by an abort, and set
         decoder can know, and the first                by a packet accepted whole; an
         predicted line is coded against                unprimed entry codes without
         them.                                          prediction.
   R11   One stream with one component:       medium    The next packet of the same        test ``backpressure``
         packet N+1 of an entry starts                  entry waits until the write-back   (back-to-back packets of
         while packet N still writes back               ends (section 5.2).                one entry)
         its last word, and reads the old
         count for positions 0 to 63.
   R12   1,920 groups in 32 band lines give   medium    Framing rule F8 limits a packet    test ``framing``
         up to 272 significance runs, more              to 256 runs.
         than the 256 flag flip-flops of a
         half.
   R13   A packet that cannot start holds     low       The first beat waits in the        test ``enable``
         its first beat in the skid                     input stage; the stall rule of
         buffer, but the plan does not say              the interface document covers
         whether the link stalls for a                  every reason.
         busy half or a pending write-back
         as it does for ``enable``.
   R14   Line N+1 overwrites line N's         high      Already handled by R10: the        test ``stale_prediction``
         counts in the store and is then                primed flags are cleared by
         lost to ``rst_n``. Line N+2                    ``rst_n``, by an abort and by
         predicts from N+1's counts, which              any slot-table write, and an
         the decoder never received. An                 unprimed entry codes without
         abort after some write-back, or a              prediction, which the header
         slot given to another line, does               states.
         the same.
   R15   ``rst_n`` falls just before an       high      Each synchronizer samples its      tests ``reset_edges``,
         edge while a packet's last beat is             reset pin for assertion as well    ``core_reset`` and
         on the stream. ``m_axis_tvalid``               as release, so every ready and     ``axil_reset`` (outputs
         falls through the AND gate inside              valid output changes only after    change only after an
         the receiver's setup window, and               a clock edge, and its AND gate     edge); sign-off slack
         the two sides disagree on whether              is timed from the synchronizer
         the beat was sent. The same holds              flip-flop.
         for ``coef_ready`` and AXI4-Lite.
   R16   The open flag is not reset by        high      Already handled: both resets       four-state reset
         ``rst_n`` and powers up at random,             together clear the open flag,      simulation, with a
         so the first output may be a false             power-up asserts both, and the     planted fault that
         closing beat, and ``m_axis_tvalid``            packetizer is reset with them.     asserts ``rst_n`` alone
         is unknown after reset in a                    The counters are cleared by
         four-state simulation.                         ``axil_rst_n``.
   R17   Two 8K streams, luma at 11.9 and     high      The sign FIFO holds 184 words,     test ``workload``
         chroma at 5.9 bits a coefficient               so every sign subpacket leaves     (``uneven_coef_per_
         (7.9 on average). The 96-word                  at the full rate                   kcycle``)
         FIFO adds 84 cycles to each luma               (section 5.1).
         packet, and three packets take
         1,758 cycles against 1,736.
   R18   ``axil_clk`` reaches its pin 40 ps   medium    The skew between the clock pins    sign-off slack in both
         after ``clk``. A counter bit                   is limited to 20 ps, either way,   modes at every corner
         signed off with 5 ps of hold slack             at every corner, and added to
         into the register bank fails hold              the setup and hold uncertainty
         by 25 ps, while the block's                    of paths between the clocks.
         sign-off stays clean.
   R19   Read data bits 31:16 come from       high      Already handled: synthesis keeps   the ECO stage's queries;
         ``ID`` alone in 1.0, so synthesis              every register, constant and       sign-off ``equiv``; test
         would tie five of them low and                 equal ones too, so each of the 32  ``registers`` (all 32
         merge four with bits 27, 28 and 30.            data bits has a flip-flop and a    bits of 0x034)
         An F5 error then reads 0x5853 in               cone of its own. The ECO stage
         bits 31:16 of 0x034 instead of                 finds each by name and stops if
         0x800E.                                        one is missing.
   R20   A sideband copy placed among the     high      Every new register is clocked by   sign-off ``equiv``
         lanes takes the clock leaf of a                the ungated ``clk`` tree (section  (clocks) and ``frozen``
         gated register, which is off while             12.1), and the ECO stage takes     (clock tree)
         beats are discarded, and keeps the             only leaves of that tree. The
         sideband of an older beat.                     copy stands beside the link
                                                        register.
   R21   Section 7 says that a count after    medium    The interface states that a beat   tests ``framing`` and
         both resets are released together              taken at edge a is counted and     ``axil_reset``
         is lost, but with the pulse stage              taken at edge a + 2, and section
         it comes at the fourth edge, after             7 now says that no count is lost.
         the bank has left reset. The clear
         cases of interface section 4.3
         cannot be set up without the count
         edge.
   R22   A violating beat is in the link      medium    The specification states that it   test ``core_reset``
         register when the synchronized                 is counted and its sideband
         ``rst_n`` asserts. One reader                  taken, since the pulse and the
         counts it and takes its sideband,              copy are not reset (section 2.3).
         another drops it.
   R23   Taking out all fill and putting it   medium    The 1.0 fill is put back with its  sign-off ``frozen``
         back removes and adds more than                names and places, except under     (placement) and ``goals``
         100,000 instances, against no cell             the new cells, and gaps get new
         removed and a goal of 366 cells.               fill cells with the ECO's prefix.
   R24   No bound is set on the nets routed   low       Derived in section 12.3 as 565     sign-off ``goals``
         again.                                         nets.                              (``nets_rerouted``)
   R25   The estimate leaves out the write    low       Added. The estimate is 194 cells   sign-off ``goals``
         address decode.                                and the goal 388.                  (``cells_added``)
   R26   The scan join of 49 flip-flops has   low       Defined in section 12.2. The       scan shift simulation of
         no single answer, and the chain's              chain record gives the new         the ECO's netlist
         polarity flips.                                length, and the shift test the
                                                        polarity.
   R27   The ECO's timing is judged in one    low       The stage times with ``scan_en``   sign-off ``slack``
         mode, so a hold miss on a scan join            free, so that shift paths are
         shows only at sign-off.                        timed too. Sign-off times both
                                                        modes at every corner.
   R28   "Cleared by a write to               low       Worded as a write that clears      test ``registers``
         ``FRAME_ERR``" leaves a write with             ``FRAME_ERR``. A write with no
         no strobe bit set open.                        strobe bit set clears neither.
   R29   A beat with ``packet_first`` that    low       Not changed. The model counts it   none: listed as open
         breaks F3 to F6 arrives inside the             on its own, and the RTL was not
         run of beats discarded after                   seen in this case.
         ``rst_n``. Section 2.3 does not say
         whether it counts on its own or as
         part of the run.
   R30   Interface section 4.2 loaded         low       Section 4.2 now names the          test ``framing`` (clear
         ``FRAME_ERR_SIDE`` only while bit              clearing cycle too.                meets count)
         31 is 0, but a count in the cycle
         of a clear must load it too
         (section 4.3).
   ====  ===================================  ========  =================================  =========================
