==============================================================================
r16 Release 1.3 testbench
==============================================================================

1 Failures
==========

The testbench of release 1.2 runs each test at one seed. Built as the
sign-off bench check builds it (``make seeds``, at commit 0ea9921 with the
1.2 testbench, model and RTL) and run at seeds 1 to 64, every test passed but
``core_reset``, which failed at 11 seeds in three kinds. Under the event
simulator the same testbench failed ``core_reset`` at 12 other seeds with the
same three kinds, since the two simulators draw different random numbers for a
seed. No other test failed in either.

.. table:: Failures of the 1.2 testbench at seeds 1 to 64

   ====  ========================  =======================  ===================================
   Kind  Seeds, cycle-based        Seeds, event simulator   First failure
         simulator
   ====  ========================  =======================  ===================================
   1     6, 19, 57                 44, 48, 54               ``NOSLOT_ERR`` one below the
                                                            model's exact count, from the
                                                            ``reset in output`` case on
   2     15, 21, 30, 32, 46, 61,   3, 15, 20, 34, 43, 60    the bench's own check
         63                                                 "stimulus predicts from store
                                                            positions that no whole packet
                                                            wrote"
   3     25                        29, 50, 53               "no packet reached 5 accepted
                                                            beats"
   ====  ========================  =======================  ===================================

2 Causes
========

Kind 1 lay in the testbench's reset accounting, and the RTL was right. At seed
19 a single-beat packet (sideband 0x19886B, ``vpred`` set, no valid slot-table
entry) was accepted at cycle 836 while both buffer halves were busy with the
output held at 30% ready. It waited in the link register (``link_valid`` 1,
``link_hold`` 1, ``half_busy`` 11, ``coef_ready`` 0) until the synchronized
reset was asserted at cycle 889, so ``link_moves`` never rose for it and
``noslot_inc`` never pulsed. ``NOSLOT_ERR`` stayed at 7. The model had taken
the packet whole at its acceptance and counted its band line, giving 8. The
bench allowed one count less for a waiting first beat only while its packet
was still open, and a single-beat packet is whole as soon as it is taken. The
specification said that the count is taken at the band line's first beat,
which did not settle whether that is its acceptance or its departure from the
link register. The RTL counts at the departure, where the packet samples the
modes and the slot table, and that is now the written rule (design review
R38).

Kind 2 lay in the stimulus. At seed 32 the planned traffic had taken entry
(stream 2, component 1, line 0) with a valid slot and a 17-group layout, and a
whole traffic packet primed the entry at cycle 607. The test's own flat packet
on that entry has 800 groups, and it predicted at cycle 1016 from positions 17
to 799, which no packet had written since the reset (R39).

Kind 3 lay in the stimulus too. At seed 25 the six traffic packets queued for
the ``reset in input`` case were all shorter than five beats, so the wait for
a packet with five accepted beats ran out at cycle 20389 (R40).

Once the first fixes had moved the random draws, seed 40 showed a fourth
kind. The ``last_taken`` case expects the last stream beat on offer right
after the beat before it, but a subpacket changeover left a one-cycle gap
(``m_axis_tvalid`` low at 9,364.0 ns and the last beat at 9,364.7 ns), which
the specification's drain time allows for (R41). Reading the model against the
rule of kind 1 showed that it accepted any ``NOSLOT_ERR`` count from 0 to n for
an aborted packet, where the rule makes it exact (R42).

3 Fixes
=======

Every fix is in the testbench, the model or the documents. The RTL, the flow
and the layout are those of release 1.2, so there is no ECO and no spare cell
is used.

- The interface document (section 2) gives which band lines of a packet lost
  to ``rst_n`` are counted, in a table by the state of the first beat at the
  asserting edge. Exactly one band line can go either way: the one begun by a
  packet's first beat that is taken at the asserting edge, or that has waited
  with ``coef_ready`` low from its acceptance to that edge. The specification
  (section 2.3) also says that a broken first beat inside the discard run
  after ``rst_n`` counts on its own and ends the run (R29).
- The bench follows a waiting first beat by ``coef_ready`` and allows one
  count less for its band line only, whether its packet is open or whole. The
  old allowance for any band line begun in the last two cycles, which was
  wider than the rule, is gone, and the model counts an aborted packet's band
  lines exactly.
- New cases: ``held_noslot`` (four single-beat packets with ``vpred`` and no
  entry, the fourth waiting at the reset), a reset at a mid-packet beat that
  begins a band line, and a broken first beat inside and at the head of a
  discard run. With the old accounting, ``held_noslot`` fails at seed 1
  ("NOSLOT_ERR is 42, expected 43 to 43").
- The planned traffic keeps out of the entries of the test's flat packets, a
  16-beat packet follows the six traffic packets, and the stream-end cases
  wait up to 20 cycles for the last beat.
- ``+seeds=A,B,C`` runs a test once for each seed in one simulation, since the
  bench check allows twelve runs. ``core_reset`` runs at the 11 failing seeds
  and 9 more, and ``axil_reset``, ``reset_edges``, ``framing``, ``enable`` and
  ``backpressure`` at three seeds each.
- Hand mutant 15 clears the ``NOSLOT_ERR`` pulse with ``rst_n``, so a band line
  whose first beat leaves the link register at the edge after the asserting
  edge is lost. The reset at a band line's first beat kills it.

4 Seeds after the fixes
=======================

With the corrected testbench every test passed at every seed from 1 to 64 in
both simulators, and the sign-off bench's own runs, with their seed lists,
passed in both.

.. table:: Failing runs at seeds 1 to 64, before and after

   ======================  ==========  ==========  ==========  ==========
   Test                    Before,     Before,     After,      After,
                           cycle-      event       cycle-      event
                           based                   based
   ======================  ==========  ==========  ==========  ==========
   ``core_reset``          11          12          0           0
   ``axil_reset``          0           0           0           0
   ``reset_edges``         0           0           0           0
   ``framing``             0           0           0           0
   ``enable``              0           0           0           0
   ``backpressure``        0           0           0           0
   six other tests         0           not run     0           0
   ======================  ==========  ==========  ==========  ==========

The sign-off command's function checks passed on the corrected testbench in
the whole sign-off run of section 5. The gate simulation runs every entry,
seed lists included, on both netlists from three random starts and from all
ones.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 7 (all): rtl/xse_aligner.sv:51: bit 1 of 'offset[0]' stuck at 1
   PASS  gatesim      24 of 24 items passed

The fifteen hand mutants were each killed (``make hand-mutants``), the
fourteen of the ``FRAME_ERR_SIDE`` logic and the new one of the
``NOSLOT_ERR`` pulse.

5 Layout
========

No RTL fault was found, so the layout of release 1.2 stands unchanged and no
ECO stage runs. The spare cells stay unused and no mask changes.

The whole sign-off ran with the corrected testbench (``make signoff
SIGNOFF_FLAGS=--record`` at commit 10f9ee4, 8 threads). The change of
design.json made the flow run synthesis again, which gave the same netlist,
and the routing stages ran again from their saved inputs. The GDS, the
netlist and the LEF equal the release 1.2 hand-off byte for byte
(releases/1v2.sha256), and every figure that the command records equals
r14's, so runs/signoff.csv is unchanged. Every check passed but the open
power goal, and every own check and planted fault passed as in r14. Neither
miss of release 1.2 moved.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   OPEN  goals        5 of 6 items passed
           fail power_mw: 113.77 (at most 113.3) [open: ...]
   SIGNOFF OPEN sourwood_xse (not signed off): 27 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Layout figures, unchanged from release 1.2

   ===========================  ================  =============
   Figure                       Release 1.2       This run
                                (r14)
   ===========================  ================  =============
   setup slack at SS            +74.1 ps          +74.1 ps
   hold slack at FF             +13.5 ps          +13.5 ps
   power at the workload        113.77 mW         113.77 mW
   cell area                    11,376 um2        11,376 um2
   hold buffers                 1,264             1,264
   global-route overflow        64 tracks         64 tracks
   spare groups used            0 of 79           0 of 79
   ===========================  ================  =============

6 Not checked
=============

The band line that may or may not count is reached on its uncounted side by
``held_noslot``. No case is built to reach the counted side, where the waiting
packet starts at the asserting edge or the one after. The seed tables of the
two simulators draw different scenarios for a seed, so they are two samples
of 768 runs each, not one sample confirmed twice. Seeds above 64 were not
run.
