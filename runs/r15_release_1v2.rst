==============================================================================
r15 Release 1.2 run
==============================================================================

1 Run
=====

Run r15 is the release run of 1.2, in a clean clone of commit 0554e8c (tag
``v1.2``) with an empty build folder. It ran ``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff HANDOFF_RECORD=r15``, then
``make drc-seeds``, at 8 threads.

The whole flow rebuilt the layout of r14, and every figure of the sign-off
report equals r14's (the ``record`` check passed on all 20 figures). Under
the release bars the verdict is SIGNOFF FAIL, because the power goal, which
stays open, fails them. Every other check passed.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 116 of the die's 580 windows; --seed draws others
   FAIL  goals        5 of 6 items passed
           fail power_mw: 113.77 (at most 113.3) [open: ...]
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL sourwood_xse (not signed off): 28 passed; failed: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on the rebuilt layout, and each planted fault failed
as it must: the scan shift through all eight chains, the clock plan's bars,
1,264 hold buffers, the spare groups (worst reach 22.2 um), the 563 pins of
the 1.0 table, the withdrawn macro, the reset simulation, the unit benches
and the mutant proof.

2 Hand-off
==========

The hand-off's manifest names commit 0554e8c, a clean tree and this run. Each
of its eleven layout files equals byte for byte the one that the r14 build
gave, the GDS and the two SDCs included, since the GDS is now written without
dates and the SDCs with sorted derates. Its sums are releases/1v2.sha256,
against which ``make release-build RELEASE=1.2`` compares a later rebuild.

.. code-block:: text

   sourwood_xse.gds        113470124  1a7434c0ebd6a591...
   sourwood_xse.lef          2683275  9489837e6ade3d73...
   sourwood_xse.v           13769066  8939d1a83a2798dd...
   sourwood_xse_SS.spef     89114668  3ba7224c69c3b943...
   sourwood_xse_func.sdc      275252  98edc3e8751a4144...
   sourwood_xse_shift.sdc     247929  c0a3d709ac27c3ed...

3 DRC with seeds
================

The DRC check ran once more for each seed from 1 to 9, each with its own
output folder, so that other samples of the die's 10-um windows were judged.

Each seed's run judged 116 of the die's 580 windows and passed, as the table
below gives. Markers in the rules that stock blocks also break are not
judged by the check; their counts are given for comparison. The samples of
different seeds may overlap, and their union was not counted.

.. table:: DRC with seeds 1 to 9

   ======  ========  ==========  ==============================  ========
   Seed    Result    Windows     Markers not judged (rules)      Time (s)
   ======  ========  ==========  ==============================  ========
   1       PASS      116         72,573 (16)                     1372
   2       PASS      116         73,073 (18)                     1359
   3       PASS      116         74,601 (18)                     1394
   4       PASS      116         72,489 (18)                     1742
   5       PASS      116         73,088 (18)                     1730
   6       PASS      116         71,020 (18)                     1688
   7       PASS      116         73,330 (17)                     2060
   8       PASS      116         75,814 (18)                     2152
   9       PASS      116         73,642 (18)                     2123
   ======  ========  ==========  ==============================  ========

4 Not checked
=============

The power goal stays open (113.77 mW against 113.3 mW), and global routing's
64 tracks of overflow stay open too (run record r14, section 5). No
chip-level flat timing was run. The drop rests on the assumed bump plan, and
the SRAM figures on the typical-only view.
