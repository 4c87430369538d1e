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
model and testbench. Findings R31 to R37 came from a review of the
release 1.2 clock plan (specification section 6.4) by a reviewer who had no
part in the plan, working concrete cases through it. Findings R38 to R41
came from runs of the testbench at seeds 1 to 64 after release 1.2, and R42
from reading the model against R38. Findings R43 to R54 came from a review of
the release 1.4 changes to the clock plan and the floorplan (specification
sections 6.4 and 9) by a reviewer who had no part in them, working concrete
cases through a candidate layout; R49 to R54 are cases found correct.
Findings R55 to R62 came from a second such review of the leaf evening-out
of the clock tree and the spare cells in the capture regions, on a trial
layout; R60 to R62 are cases found correct. Findings R63 to R77 came from a
review of the release 1.5 counter flags (specification section 12.1) before
the ECO's sign-off runs, by a reviewer who had no part in the change and was
given the requirements, the specification and the plan of the change with
the ECO's trial layout; R69 to R77 are cases found correct. Findings R78 to
R88 came from a review of release 2.0, a new layout of the 1.5 function
signed off at 1 GHz and at 900 MHz (specification sections 6.1 and 12), by a
reviewer who had no part in the change and was given the requirements, the
specification and the plan of the change with the candidate layouts. R78 to
R81 are faults, and R82 to R88 are cases found correct. Findings R89 to R100
came from a review of release 2.1, the mend of the primed flags after a
slot-table write and of the ``RESET_LOST`` count (specification sections 5.2,
6.2 and 12), by a reviewer who had no part in the change, working concrete cases
through the RTL, the specification and the interface document and simulating
them with benches outside the testbench. R89 to R93 are faults of the
documents, R94 and R95 are cases that no test takes, and R96 to R100 are cases
found correct.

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
         gated register, which is off while             12), and the ECO stage takes       (clock tree)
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
   R24   No bound is set on the nets routed   low       Derived in section 12 as 565       sign-off ``goals``
         again.                                         nets.                              (``nets_rerouted``)
   R25   The estimate leaves out the write    low       Added. The estimate is 194 cells   sign-off ``goals``
         address decode.                                and the goal 388.                  (``cells_added``)
   R26   The scan join of 49 flip-flops has   low       Defined in section 12. The         scan shift simulation of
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
   R29   A beat with ``packet_first`` that    low       Section 2.3 now says that it       test ``framing`` (broken
         breaks F3 to F6 arrives inside the             counts on its own and ends the     first beat inside and at
         run of beats discarded after                   run, as the RTL and the model do.  the head of a discard
         ``rst_n``. Section 2.3 does not say                                               run)
         whether it counts on its own or as
         part of the run.
   R30   Interface section 4.2 loaded         low       Section 4.2 now names the          test ``framing`` (clear
         ``FRAME_ERR_SIDE`` only while bit              clearing cycle too.                meets count)
         31 is 0, but a count in the cycle
         of a clear must load it too
         (section 4.3).
   R31   Input ports at FF. The budgets       high      Section 6.4 gives the port hold    run r14, hold misses by
         count from a reference register                budget at FF, about 50 ps against  kind at the tree step,
         with no reconvergence credit, so               about 25 ps of input path.         sign-off slack and goals
         the 5% derate of the whole tree on             Registers fed from data ports are
         both sides (about 22 ps at FF) is              built 20 ps ahead of the mean
         charged. At the tree step 304 of               where their setup slack at
         515 hold misses were ports.                    placement is at least 150 ps, and
         ``coef_data[197]`` to                          hold repair pads the rest. Where
         ``link_data[197]`` has 25 ps of                the repair puts its cells is left
         input path and missed by 22.8 ps               to it; port paths are timed by
         before the 13 ps kept.                         sign-off and held by the setup
         ``s_axil_awaddr[3]`` to                        goal.
         ``write_addr[1]`` missed by 16.7
         ps, with 28 ps between reference
         and capture against 9.5 ps in 1.0.
         Hold repair then put three buffers
         (106.5 ps at SS) on
         ``m_axis_tready``, two ahead of its
         fan-out, and ``packets_held[1]``
         fell from +124.4 ps at the tree
         step to +38.7 ps at global route,
         against +71.1 ps in 1.0.
   R32   SRAM write hold at FF. The 40 ps     medium    Section 6.4 states the lead at FF  run r14, own clock check
         lead at SS gave 18.4 to 32.3 ps at             and adds the derate term. The      (SRAM lead) and sign-off
         FF in the trial tree, and 13 of 16             lead stays 40 ps at SS, and the    slack
         macros lead by 24 ps or less,                  own clock check holds it to at
         because their leaf nets are mostly             least 20 ps at FF and at most 60
         wire. The write hold sum also                  ps at SS.
         leaves out the derate below the
         last common buffer (about 5 ps for
         ``wr_data[3]`` to ``wd_in[3]``).
         ``u_prev_w1`` leads by 18.4 ps and
         its ``wd_in[52]`` had +9.7 ps,
         under the 13 ps kept. The five
         worst SRAM input hold ends were all
         on ``u_prev_w1``, and the read
         paths keep at least 617 ps of setup
         and 132 ps of hold, so the lead
         serves mainly the line store.
   R33   Release 1.0's ``toggle[4]`` to       medium    Section 6.4 adds the derate of     run r14, own clock check
         ``toggle_seen[4]`` had 63.2 ps of              both trees and covers both         (``axil_clk`` mean) and
         data and missed by 85.4 ps (launch             directions. The delay chain lands  hold misses by kind
         67.6, capture 180.4 ps at FF).                 within 10 ps at the tree step.
         Equal means move the launch by                 Routing and repair then move the
         about 80 ps and leave about -6 ps,             means apart, which the own clock
         because the capture sat 17.6 ps                check bounds at 40 ps, and hold
         above the ``clk`` mean. The trial              repair covers the crossing paths.
         tree gives it +17.3 ps. The plan
         leaves out that the two trees share
         no buffer, so the derate of both
         whole trees (about 22 ps at FF, 35
         ps at SS) is charged.
         ``toggle_seen[0]`` still missed by
         6.8 ps, and ``s_axil_rdata[9]``, in
         the direction into the bank that
         the plan does not discuss, by 4.0
         ps. After repair the ``axil_clk``
         mean was 18.2 ps after that of
         ``clk`` at global route, against
         7.8 ps at the tree step.
   R34   The pair budget takes 35 ps of       medium    Section 6.4 takes clock-to-output  run r14, hold misses by
         clock-to-output, but SLVT scan                 from SLVT to RVT (24 to 35 ps)     kind at the tree step
         flip-flops give 24.2 to 25.4 ps at             and charges derate by the level    (SI, D)
         FF. A shift pair on one leaf                   of the split. SLVT is not kept
         launched by an SLVT                            off shift launchers. Shift and
         ``lane_mag_len[0]`` had +7.3 ps,               one-cell pairs that miss get hold
         and 13 same-leaf pairs were under              buffers, which the hold-buffer
         13 ps. The budget charges 3 ps of              figure counts.
         derate for sibling leaves only, but
         939 of 18,841 shift pairs and 1,709
         of 2,037 pairs through one inverter
         sit on leaves that split two or
         more levels up.
         ``u_sig_packer.out_last`` through
         one inverter into the count packer
         had +1.5 ps with 7.9 ps of
         reconvergence credit, while every
         one-inverter pair on sibling leaves
         had 20 ps or more.
   R35   The walk cuts chains where the       low       Not changed. Section 6.4 states    sign-off slack, run r14
         count falls, so chain 1 ends at                that the nets to the scan pins     (scan ports, both modes)
         ``wr_data[209]`` about 200 um from             can be long, that placement
         ``scan_out[1]``. In func mode at               repair buffers them and that both
         the tree step ``scan_out[1]``                  modes time them.
         missed setup at SS by 139.6 ps,
         ``scan_in[4]`` into
         ``queue_data[0][13]`` by 23.1 ps,
         and ``scan_in[0]`` into
         ``link_data[164]`` missed hold at
         FF by 6.4 ps. Repair buffered them
         (+143 ps or more at global route).
   R36   The plan does not price the          medium    Section 6.4 states the cost, and   run r14, own clock check
         insertion delay that the lead and              run record r14 gives the           (insertion delay) and
         the 15 ps limit bring. The trial               insertion delay, clock buffers     power at the workload
         tree's register mean at SS rose                and clock power against 1.0. The
         from 242.8 ps (1.0) to 352.7 ps,               skew limit went back to 30 ps,
         with 3,542 clock buffers against               because at 15 ps the tree took
         965 and a depth of 6 to 10 against             3,651 clock buffers against 1,965
         5 to 7. The tree step's trial logs             for the same hold repair. The
         gave a mean of 279.0 ps with no                sentence on a larger lead is
         lead and a 30 ps limit, 372.1 ps               removed.
         with 40 ps and 342.6 ps with 60 ps,
         so the 40 ps lead itself lengthens
         the tree. Clock power at TT with
         the timer's default activity rose
         from 5.6 to 10.5 mW. Derate on the
         added 110 ps costs about 11 ps of
         setup at SS on every port and
         crossing path.
   R37   The bars are said to hold at every   medium    Each bar names its corner and the  run r14, own clock check
         corner but are given at SS, and the            late arrival. Register skew is
         own check judges SS alone. At FF,              held by the neighbouring-leaf
         where hold is judged, six macros               bar, 45 ps at SS (the tree's 30
         lead by less than 20 ps. The 90 ps             ps and 15 ps for routing), the
         spread includes the 40 to 53 ps                SRAM lead at both corners as in
         lead and so allows 37 to 50 ps                 R32, and the axil_clk mean within
         among registers. The 15 ps rule                40 ps, from the drift seen after
         covers every register pair, but the            routing. The settings note cites
         bar covers only the means of                   section 6.4.
         neighbouring leaves. The registers
         spanned 17.9 ps at SS at the tree
         step and 19.7 ps at global route,
         and the tree builder passed 18.2 ps
         against its 15 ps limit. The
         ``axil_clk`` bar (20 ps) is twice
         the rule (10 ps). The sink table
         gives late arrivals, 5% above the
         plan's figures.
   R38   At a core reset with a packet's      medium    Interface section 2 gives the      test core_reset
         first beat waiting in the link                 rule and the one band line that    (held_noslot), seed runs
         register for a free half,                      may count or not. The bench        1 to 64, run r16
         NOSLOT_ERR was one below the model             tracks the waiting first beat by
         (core_reset seeds 6, 19 and 57,                coef_ready and allows one less
         seed 19 at cycle 1001). The RTL                only for it. The RTL is
         counts a band line when its first              unchanged.
         beat leaves that register, and the
         bench allowed for the waiting beat
         only while its packet was open, not
         for a single-beat packet. The
         specification did not say which
         band lines of a lost packet count.
   R39   The stimulus of core_reset predicts  low       The entries of the test's flat     test core_reset, seed
         from store positions that no whole             packets are kept out of the        runs 1 to 64, run r16
         packet wrote (seeds 15, 21, 30, 32,            planned traffic.
         46, 61, 63, seed 32 at cycle 1016).
         The planned traffic may take the
         entry of a later flat packet with a
         valid slot, and its shorter packet
         primes the entry for the 800-group
         flat packet.
   R40   core_reset waits for a packet with   low       A 16-beat packet follows the six.  test core_reset, seed
         5 accepted beats, but the six                                                     runs 1 to 64, run r16
         traffic packets that it queues can
         all be shorter (seed 25, cycle
         20389).
   R41   The last_taken and last_offered      low       The case waits up to 20 cycles     test core_reset, seed
         cases expect the last stream beat              for the last beat with tready      runs 1 to 64, run r16
         on offer right after the one before            low, then drops rst_n.
         it. A subpacket changeover can
         delay it by a cycle or more (seen
         at seed 40 once R39 and R40 had
         moved the draws).
   R42   The model accepted any NOSLOT_ERR    low       The model counts an aborted        tests framing,
         count from 0 to n for an aborted               packet's band lines exactly.       backpressure, seed runs 1
         packet, though every band line of                                                 to 64
         it has left the link register
         before the violating beat and is
         counted. Found by reading the model
         against R38's rule.
   R43   On a candidate layout with the       high      None in the plan. The release      own clock check, run r18
         blockage over the inner channels,              layout's tree builds 23.2 to 33.7
         the tree built the SRAM lead 10.9              ps at FF, and the own clock check
         to 13.7 ps at FF for the six data              stops a layout under the bar.
         macros from h0_b1 to h1_b1, under
         the bar of 20 ps: they hung from
         one buffer whose leaves ran 103 um
         along the south edge.
   R44   The candidate's clock trees grew to  medium    Section 6.4 gives the 1.4 tree     run r18, section 2
         1,609 buffers for a saving of 1.2              and power figures by run record
         mW, and layout repair resized 143              r18 and says that repair may
         of the 155 inferred gates, so the              resize the gates.
         gate cell of the plan holds for
         synthesis only.
   R45   The blockage's extent differed       medium    The blockage stands over the two   floorplan log, run r18
         between the plan, the flow and the             inner macros only, and section 9
         candidate; over the inner channels             says so.
         it covered the capture regions
         above the band.
   R46   The candidate's flow carried the     medium    Both changes are in the release    sign-off structure and
         gating in synthesis, the main flow             flow. The gate count is checked    gatesim, run r18
         not yet; a build without it would              by the sign-off structure and
         join no gate in the scan swap and              gate-level runs, not by the scan
         nothing would stop it.                         swap.
   R47   The scan swap joins the test enable  low       None. All 390 gates of the         scan shift check, run r18
         of any ICG cell off scan_en, so an             release reach scan_en; the scan
         RTL gate wired otherwise would be              shift check covers every chain.
         moved without notice.
   R48   Section 6.4 said that write paths    low       The text gives the 1.2 figure.     run r18
         keep over 600 ps of setup; the
         worst is +292.4 ps in 1.2 and
         +432.7 ps on the candidate.
   R49   m_axis_tready to                     none      Worked and correct.                sign-off slack, run r18
         u_assembler.packets_held[0] at SS:
         +103.6 ps on the candidate (+74.1
         in 1.2), no longer the worst.
   R50   u_buffers.flags[1][114] to           none      Worked and correct.                sign-off slack, run r18
         flag_rd_data[114] at FF: the flags
         have one enable a bit and stay
         ungated; +33.0 ps (+13.5 in 1.2).
   R51   SRAM reads into the capture          none      Worked and correct.                sign-off slack, run r18
         regions: +824.2 ps setup at SS and
         +139.8 ps hold at FF at worst.
   R52   Enables into the inferred gates:     none      Worked and correct.                sign-off slack, run r18
         +191.2 ps setup at SS (coef_side)
         and +27.3 ps hold at FF
         (s_axil_wvalid) at worst.
   R53   Input registers behind inferred      none      Worked and correct.                sign-off slack, run r18
         gates with the 20 ps lead: all 280
         arrive 17.7 to 34.2 ps early at SS;
         u_input.link_side[15] holds +15.3
         ps at FF from its port.
   R54   Shift through registers behind       none      Worked and correct; shift hold at  scan shift check, sign-
         inferred gates: every gate's test              FF is timed by sign-off in mode    off slack, run r18
         enable reaches scan_en, so shift               shift.
         clocks every register.
   R55   The leaf evening-out of section 6.4  medium    None in the flow: with the         own clock check, hold at
         compares raw arrivals, so its 19               planned offsets subtracted no      FF, run r18
         buffers on the trial layout all                buffer went in and the layout
         went before input-register leaves              missed the specification's raw
         and took back most of their planned            bar of 45 ps (47.3 ps). Section
         20 ps lead (u_input.link_data                  6.4 states that the evening-out
         behind its inferred gates, 1 to 8              can take back part of a lead, and
         ps ahead at SS); hold buffers rose             hold repair pads those paths.
         from 1,627 to 1,685 and the worst
         hold at FF behind them was +15.2
         ps.
   R56   One BUFx4 adds 24 to 33 ps at SS,    low       None; each round checks every      own clock check, run r18
         about the whole 30 ps limit, so a              pair again, and the routed check
         small excess overshoots                        holds the bar.
         (link_commit and link_valid 27 to
         28 ps after their neighbours).
   R57   Section 6.4 quoted 19 buffers and    medium    Section 6.4 gives the figures of   run r18
         45.1 to 32.6 ps from a trial layout            the released layout, by run
         that has no run record, and                    record r18.
         credited them to run r18.
   R58   Section 9 said that a spare group    low       Section 9 says so.                 spare reach check, run
         in a channel joins the region; the                                                r18
         flow joins each spare cell whose
         centre lies in a region, seven
         groups on the trial layout.
   R59   The neighbouring-leaf distance of    low       Section 6.4 says so.               none needed
         30 um was not defined; it is the
         Manhattan distance between leaf
         drivers, and a leaf driven by a
         clock gate gets its buffer before
         the gate's clock pin.
   R60   The failing pair of the trial        none      Worked and correct.                own clock check, run r18
         layout: clknet_leaf_90_clk
         (packet_inc, an input register) got
         leaf_delay10854, and the pair went
         from 45.1 to 25.7 ps at SS;
         packet_inc keeps +137.8 ps setup at
         SS and +70.7 ps hold at FF.
   R61   SRAM lead after the evening-out:     none      Worked and correct.                own clock check, run r18
         38.8 to 52.6 ps at SS and 23.9 to
         35.5 ps at FF on the trial layout;
         no delayed leaf drives an SRAM
         clock pin.
   R62   Spare reach with the join:           none      Worked and correct.                spare reach check, run
         spare_g028 stays in the west inner                                                r18
         channel, the site (67.365, 75.2) is
         15.1 um from a group and the worst
         site 22.9 um; each capture region
         still holds its 256 registers, 25
         to 30% full.
   R63   The 1.5 patch changed the RTL        high      The patch extends the model,       test ``registers``,
         alone: the bench's counter check               checks bit 31 and bits 30:16 on    ``make flags-long``, hand
         failed any read with bits 31:16                every counter read, and brings     mutants 16 to 27
         set, the model had no flag, and no             counters over 0xFFFF from the
         test took a counter near 0xFFFF, so            ports (RESET_LOST, NOSLOT_ERR in
         the flags were never simulated.                the bench; the others in the long
                                                        runs).
   R64   Specification section 12.1 gave 83   low       Figures taken from run r20: 78     run r20
         nets where the ECO report counts               nets of changed pins, 83 by the
         78, a hold miss of 13.6 ps from an             sign-off comparison, which also
         earlier trial, and 5 cells for the             counts five neighbours that the
         inverted keep against 6.                       router moved; -17.3 ps; 6 cells.
   R65   Interface section 4.2 loaded         low       The sentence names FRAME_ERR_SIDE  test ``framing``
         FRAME_ERR_SIDE while 'its bit 31'              bit 31 (valid).
         is 0, which now reads also as the
         FRAME_ERR flag and would load a
         second beat's sideband.
   R66   Every logic cell of spare_g057 is    low       None in the layout; section 12.1   spare check, run r20
         taken, and its low tie drives                  and the integration notes list
         nothing.                                       the group as spent.
   R67   The ECO's hold report showed the     low       The ECO writes one line for each   ECO report, run r20
         worst eight paths through the new              flag's D and SI, the next
         cells, and four new scan paths                 register's SI and the flag to
         (32.6 to 40.0 ps) were not in it.              read data bit 31.
   R68   In shift mode the timer's case on    low       The count came from the open       flow/shift_clocks.tcl,
         scan_en turns off the clock gates'             timer, which drops a gate's        ``make paths``
         arcs, so 16,083 of 18,874 sinks                rising arc when its test enable
         have no clock in a plain timer                 is held at 1; the project's own
         session, and the RESET_LOST flag's             path and endpoint sessions clock
         scan input is untimed there (as in             18,874 of 18,874 sinks, as
         1.4).                                          sign-off does. Each session now
                                                        counts its clocked sinks and
                                                        stops on a gap (seen to stop at
                                                        2,791 with the gates' arcs cut).
   R69   Each counter at 0xFFFE and 0xFFFF    none      Worked and correct.                test ``registers``,
         with each increment (RESET_LOST                                                   ``make flags-long``,
         adding 2 at 0xFFFE, PACKETS                                                       equivalence
         wrapping): counter and flag after,
         in the rules, the RTL and the
         routed gates, over every state of
         the cone.
   R70   The tapped nets: keep of FRAME_ERR,  none      Worked and correct.                equivalence, run r20
         the carries of the four error
         counters, inverted clear pulses,
         the synchronized axil reset, and
         the PACKETS carry into bit 15 with
         bit 15.
   R71   FRAME_ERR at 0xFFFF with the flag    none      Worked and correct.                test ``registers``,
         set, cleared with one event in the                                                ``make flags-long``
         clearing cycle: reads 0x00000001
         with the flag 0; RESET_LOST adding
         2 there reads 0x00000002.
   R72   A read whose performing edge is the  none      Worked and correct.                test ``registers``
         one that sets the flag returns
         0x0000FFFF, and the next
         0x8000FFFF; read bit 31 at gate
         level over every state of its
         inputs.
   R73   axil_rst_n alone clears count and    none      Worked and correct.                test ``registers``
         flag, and a read in the first cycle
         after release returns 0; rst_n
         alone leaves a set flag, and
         RESET_LOST at 0xFFFE sets it when
         two packets are lost.
   R74   Setup at SS of each new endpoint:    none      Worked and correct.                run r20
         worst 120.2 ps (RESET_LOST flag D,
         40 stages from the link); the flag
         to read data bit 31 674.2 ps.
   R75   Hold at FF of the new scan and read  none      Worked and correct.                ECO report, run r20
         paths: 17.6 ps least
         (frame_side_valid SI), 20.5 ps for
         the flag to read data bit 31 with
         the spare buffers.
   R76   Scan: all five flags join chain 6,   none      Worked and correct.                scan shift, run r20
         2,638 to 2,643, which now inverts,
         and each flag's SE traces to
         scan_en.
   R77   AOI22 B2 tied high in every group;   none      Worked and correct.                sign-off frozen and
         clock bars with the new sinks (leaf                                               clocks, run r20
         227 +6.7 ps); base layers equal;
         port reference pin moved, 4 ps on
         port paths within their bars.
   R78   Hold at FF of the first 1 GHz        medium    The ECO margin is now 17 ps, and   sign-off hold_slack_ns at
         layout, with an ECO margin of 15               sign-off reads +13.8 ps. The       both grades
         ps: sign-off read +11.0 ps on                  margin covers 4 of the 4.7 ps, so
         u_input.link_side[21] to                       each layout rests on the goal.
         frame_err_side[21] (the flow +15.7             Section 6.4 must give the
         ps) against the 13 ps goal of both             measured gap.
         grades. The gap of 4.7 ps is more
         than the 3 ps that section 6.4
         keeps for extraction.
   R79   Section 6.4 charges the input        low       Section 6.4 says that the lead     sign-off hold at FF
         registers' 20 ps lead to setup on              shortens hold on the led
         paths into them only. A path that a            register's fan-out, which the
         led register launches loses the                hold ECO pads.
         lead in hold: R78's pair starts 29
         ps ahead of the mean at SS behind
         an inferred gate, and link_data[55]
         to head_coef[55] read +12.2 ps.
   R80   With no Tcl variable set, the SDC    low       The flow's settings export         by construction; the
         takes XSE_GRADE from the                       XSE_GRADE as 1ghz, which           900 MHz sign-off run
         environment. A shell that exports              overrides the shell's; the         reads period_ns 1.111
         XSE_GRADE=900mhz builds the layout,            hand-off and path reports set
         synthesis included, at 1.111 ns                it for each of their sessions.
         without a message, and the step
         hashes do not see it.
   R81   At the reviewed commit the           low       Both documents give both grades.   none needed
         interface's ports table gave clk at
         900 MHz and axil_clk at 450 MHz,
         and the measurements document
         judged the SRAM read against the
         1.111 ns cycle only.
   R82   Skid queue count, the old sum of     none      Worked and correct.                tests backpressure and
         push and pop against the new select                                               core_reset, make unit
         on take, with a stall on
         m_axis_tready mid-packet: for every
         count (0 to 7), head, tail,
         beat_valid, m_axis_tvalid,
         m_axis_tready and rst_n the next
         count, head, tail and output
         register agree (1,064 points
         proved). The old RTL equals the new
         netlist from reset, and 1,002,626
         random cycles with 0 to 5 entries
         and 1,557 closing beats after rst_n
         differ nowhere. Entries occur only
         with m_axis_tvalid high, and five
         never meet a beat.
   R83   The flags in rtl/, model/ and tb/    none      Worked and correct.                test worst_case
         equal eco/counter_overflow.patch
         applied to 1.5, and no other RTL
         file but xse_stream_out.sv changed.
         The sign FIFO (full at 184 words
         reserved, empty below a chunk's
         need) and the packers' word-full
         compare are those of 1.4, and the
         worst-case packet's 240 sign words
         pass at 1.000 ns.
   R84   Section 8.1: each packer updates     none      Worked and correct.                make unit, sign-off bench
         its pointer in one cycle (928 to                                                  at 1 GHz
         1,594 updates, 289 to 595 filling a
         word). Header, significance, count,
         data and sign FIFO reads reach the
         port in four cycles, a sign word
         the FIFO in two. At 1.000 ns the
         bench reads a fill latency of 20
         and 15,848 coefficients a 1,000
         cycles in 16 of 16 runs.
   R85   XSE_GRADE from each configuration's  none      Worked and correct.                scripts/check_grades.py,
         modes: 1ghz gives clk 1,000 ps and                                                sign-off sdc and slack
         axil_clk 2,000 ps in func, 900mhz
         1,111 and 2,222 ps, and shift
         10,000 ps in both. The layout flow,
         which sets none, gets 1,000 and
         2,000 ps. Budgets are 450, 610,
         1,100 and 610 ps in func and 5,000
         ps in shift at both grades. The
         reset bound is one core period
         (+822.9 ps at SS at 1 GHz), and
         design_1ghz.json gives 1.0 and 2.0
         ns.
   R86   Planned offsets at 1 GHz: SRAM lead  none      Worked and correct.                own clock check, sign-off
         42.7 to 54.5 ps at SS and 27.8 to                                                 clocks and slack
         37.0 ps at FF, axil_clk mean +21.0
         ps, neighbouring leaves 40.5 ps at
         most. The 150 ps rule leads 321
         input registers at 1.000 ns,
         against 473 on 1.5. Hold at FF in
         the flow: SRAM write data +17.8 ps,
         coefficient inputs +17.3 ps, paths
         between the clocks +19.5 ps. Hold
         is the same at both grades.
   R87   Power bars: 48 + 63.8 x 1000/900 +   none      Worked and correct.                sign-off power at both
         2.1 = 121.0 mW is right, though it                                                grades
         also scales the 2.14 mW of leakage
         (0.24 mW). Sign-off reads 120.08 mW
         at 1 GHz (ECO margin 15 ps) and
         113.10 mW at 900 MHz (margin 18
         ps). The two scale into each other
         within 0.1 mW, so the 900 MHz bar
         of 113.3 mW binds, with 0.2 mW to
         spare.
   R88   Other targets at 1 GHz: the worst    none      Worked and correct.                sign-off slack and ir,
         setup, m_axis_tready to                                                           routed checks
         u_assembler.packets_held[0] through
         a full adder, reads +31.4 ps at
         sign-off (goal 10 ps). Static IR
         drop is 2.74% against 3%, SLVT 6.7%
         against 28% and cell area 11,535
         um2 against 11,600 in the core of
         1.4. Shift is timed at 10 ns in
         both grades.
   R89   ``axil_rst_n`` after an odd number   low       None in the RTL, since section     review run: primed-flag
         of slot-table writes since the last            5.2 lets the RTL clear the flags   bench with ``axil_rst_n``
         register reset. The write toggle's             in the reset's first cycle.        pulses, seeds 1 to 8
         ``clk`` copy is reset one ``clk``              Section 5.2 now says that such a
         edge before the toggle, so                     packet may be coded with or
         ``slot_table_written`` pulses. A               without prediction. The model
         first beat that leaves the link                differs at that edge (README).
         register at the second ``clk`` edge
         after the synchronized reset is
         asserted takes its old entry, valid
         and primed, and is coded without
         prediction (15 cases, while 22
         after an even number were
         predicted). Section 5.2 says that
         the flags never show across
         ``axil_rst_n``, and the locked
         model keeps them.
   R90   A write that clears ``CTRL.enable``  low       Section 6.3 now says that a        review run:
         takes effect at edge 741, and a                packet takes ``CTRL`` and its      ``CTRL.enable`` sweep, 16
         first beat is accepted at 741. The             slot-table entry with its first    offsets each way
         beat was committed on the old                  beat, at the edges that interface
         value, leaves the link register at             section 2 gives.
         742 and starts, although section
         6.3 said that ``CTRL`` was sampled
         when the first beat left the link
         register. Interface section 2 gives
         the RTL's outcome, also for a write
         that sets ``enable`` at the
         accepting edge (one cycle with
         ``coef_ready`` low, start at the
         next edge).
   R91   Section 6.2 (``RESET_LOST`` counts   low       Both now say that the core holds   test ``core_reset``
         it, at most four) and interface                at most four such packets and      (held_half, held_noslot)
         section 4.2 (counts up to four                 that each of them is counted.
         packets lost to one ``rst_n``) read
         like the cap of 2.0 moved from
         three to four. The RTL has no cap.
         The add is ``packets_lost[2:0]``,
         and four is the most that the core
         can hold (a released packet in the
         output path, one in each half and a
         first beat in the link register),
         which held_half reaches.
   R92   The interface's revision table ends  low       A 2.1 row in interface section 5,  none needed
         at 2.0, although 2.1 changes what              and 2.1 in sections 1 and 6 of
         software sees. ``RESET_LOST`` can              the integration notes.
         add 4 at one ``rst_n``, and after a
         slot-table write during a packet
         the next packet of that entry is
         coded without prediction. The
         integration notes list releases up
         to 2.0 in section 1 and say nothing
         of it in section 6.
   R93   The README's ``make hand-mutants``   low       The README gives 35 mutants of     test ``workload``, figure
         row gives thirty-two hand mutants              the counter and priming logic,     uneven_coef_per_kcycle
         of the counter logic. There are 35,            integration section 7 gives the
         and 34 and 35 act on the primed                measured 5.8, and run record r24
         flags. Section 12 cites run record             is in runs/.
         r24, which runs/ does not hold. The
         uneven load's chroma is 5.8 bits a
         coefficient in the measurements and
         5.9 in section 8.2 and integration
         section 7, and the bench prints
         5.80 to 5.87. Its 13,609 and the
         luma-heavy 12,929 equal the bench's
         figures.
   R94   No test of the top-level testbench   low       None, since only a test could be   review run: primed-flag
         puts a slot-table write within a               added and the testbench is         bench against each
         few ``clk`` edges of a packet's                locked. A bench that sweeps the    mutant, seeds 1 to 3
         first or last beat.                            write edge against the first and
         ``stale_prediction`` writes two                last beats kills all four (29 to
         beats into a 128-beat packet, and              322 mismatches in 4,000 packets).
         the model takes a write when its
         response is seen. Four mutants of
         the input stage pass all 12
         sign-off runs: a last beat that
         leaves in the write's pulse cycle
         primes, a start in the pulse cycle
         is marked stale, a one-beat packet
         after an earlier write never
         primes, and a start in the pulse
         cycle cannot prime. Only
         ``stale_prediction`` kills hand
         mutant 34.
   R95   No run adds 4 to ``RESET_LOST`` at   low       None, since only a test could be   review run: register-bank
         0xFFFC to 0xFFFF or to a saturated             added (the README lists the        bench, 374 checks
         count. An add of 4 occurs only in              overflows that are not run). A
         held_half and held_noslot, at small            bench of the register bank kills
         counts. A flag missed on an add of             both mutants.
         4, and a count that wraps on an add
         of 4 instead of saturating, each
         pass ``registers``, ``core_reset``
         and overflow_reset_lost.
   R96   The primed flag against the edge W   none      Worked and correct.                review run: primed-flag
         of a slot-table write, the edge L                                                 bench, seeds 1 to 8 (W at
         of the packet's first beat and E of                                               L - 1 1,997 times, at L
         its last: W at L - 2, L - 1 and L                                                 1,906, at E - 1 2,012, at
         (one beat and longer), between L                                                  E 1,171)
         and E, at E - 1 (last beat in the
         pulse cycle), E, E + 1 and E + 2,
         with a first beat held and between
         packets, with strobes 0, 1, 2, 4
         and F. A packet is predicted
         exactly when the previous packet of
         its entry sampled it valid and left
         whole, and no write with a strobe
         took effect at an edge from that
         packet's L to this packet's L - 1.
         In 47,526 packets none differs, and
         ``slot_table_written`` is high
         exactly in the cycle after W.
   R97   Packets of an invalid entry (5,373)  none      Worked and correct.                review run: primed-flag
         never prime. The 21,769 packets                                                   bench; test
         that follow one of the same entry,                                                ``stale_prediction``
         through the write-back wait, are
         predicted as the rule gives. A
         stale packet is followed 798 times
         by an unpredicted packet of its
         entry and then by a predicted one,
         as section 5.2 and line N + 3 of
         ``stale_prediction`` give.
         ``rst_n`` pulses clear every flag.
   R98   ``RESET_LOST`` adds of 0 to 4 at     none      Worked and correct.                tests ``core_reset`` and
         one ``rst_n``. The 3-bit add                                                      ``registers``; review
         reaches the counter, and                                                          run: register-bank bench
         ``core_reset`` loses 0, 1 and 4
         packets (measured equal to counted
         in 20 seeds) and ``registers`` 1 to
         3. From each count 0xFFF8 to
         0xFFFF, each add of 0 to 4 and a
         second add set the flag exactly
         when the sum passes 0xFFFF, and the
         count stays at 0xFFFF. A read at
         the setting edge returns the count
         before it (down to 0xFFFC), and a
         clear that meets an add of 4 gives
         4 with the flag 0. Interface
         sections 4.1 to 4.3 and section 6.2
         agree with this.
   R99   The 2.0 RTL fails ``core_reset``     none      Worked and correct.                sign-off bench runs on
         (held_half reads 0x1c, expected                                                   each; ``make unit``
         0x1d) and ``stale_prediction``
         (line N + 2 predicted), and gives
         the same 15,848 and 13,609 in
         ``workload``. Hand mutants 33
         (``core_reset``), 34
         (``stale_prediction``) and 35 (8 of
         12 runs) are killed. ``make unit``
         passes with the read-path bench's
         3-bit bus.
   R100  A search of the documents, the       none      Worked and correct.                review run: primed-flag
         README and the RTL for three,                                                     bench
         0xFFFD, 0 to 3 and saturat finds no
         sentence of the old behaviour, and
         section 12 names it as the one
         replaced. Section 5.2 states the
         priming rule and interface section
         4.3 refers to it. Interface section
         2 gives the edge whose values a
         first beat takes, and in 47,526
         starts outside the edge of R89 the
         sampled entry equals the table
         before that edge.
   ====  ===================================  ========  =================================  =========================
