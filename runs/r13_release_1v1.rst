==============================================================================
r13 Release 1.1
==============================================================================

1 Run
=====

Release 1.1 is tag ``v1.1``, commit 96eee2a. The release run cloned that
commit beside the project's usual checkout, so that the lock comparison ran
too, into a build folder that was empty, and ran in turn:

- ``make signoff SIGNOFF_FLAGS=--release``, which builds the 1.0 layout and
  views from the kit set-up, checks that they equal release 1.0, applies the
  patch to a copy, synthesizes it, runs the ECO stage, builds the 1.1 GDS and
  views, runs the sign-off of sourwood_xse-1v1 with the release bars, under
  which an open item fails and the figures are compared with
  runs/signoff.csv, and then every own check with its planted faults;
- ``make handoff HANDOFF_RECORD=r13``, the hand-off folder of 1.1 and its
  manifest.

The sign-off command refuses ``--record`` together with ``--release``, so the
figures were recorded by r12, from the same RTL patch, ECO stage and
configuration, and this run compared its figures with them.

2 Result
========

The two steps took 27 minutes together and ended as below, in a clean
tree of commit 96eee2a.

.. code-block:: text

   compare_release: sourwood_xse.lef         6b8a22169366ca7d equals the release
   PASS  slack        36 of 36 items passed, 272 s
   PASS  frozen       7 of 7 items passed, 330 s
   PASS  mutants      2 of 2 items passed, 884 s
   PASS  drc          3 of 3 items passed, 954 s
   PASS  ir           2 of 2 items passed, 966 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sourwood_xse-1v1: 30 passed; not applicable: antenna, rebuilt,
   levels, faults
   scan shift: all 8 chains passed over 5490 cycles
   check_faults: congestion not run, since build/sourwood_xse_1v1 has no
   global-route DEF
   proof-aligner: PASS

The rebuilt 1.0 LEF, netlist and three SPEF files equal the checksums of the
r11 manifest. Every figure of the sign-off report equals r12's: setup
+71.6 ps at SS, hold +13.0 ps at FF in both modes, shift setup +4.44 ns, die
area 54,678 um2, 53,280 synthesized cells, IR drop 2.60% on VDD and 1.90% on
VSS, 113.3 mW, DRC 0, coverage 99.5% and 99.1%, mutants 96.7% and 100%, and
the goals 0 cells moved, 0 removed, 192 added and 365 nets routed again. The
own equivalence check against the patched synthesis, the LEF pin comparison
with 1.0, the routed checks, the scan shift, and the reset simulation, unit
benches and proof of the patched copy passed. The nine planted faults of the
routed checks that ran, both of the release comparisons, and those of the
scan shift and the proof failed as they must. The planted congestion fault was not
run, since the 1.1 layout has no global-route DEF.

3 Hand-off
==========

``make handoff`` built build/handoff_1v1/ from the 1.1 layout. Both plain
SDCs gave exactly the committed SDC's slack at every corner, and the check for
the withdrawn macro passed on all 13 files. The manifest reads as below
(SHA-256 shortened here). The LEF, Liberty, netlist and SPEF are byte for
byte those that r12 built.

.. code-block:: text

   commit      96eee2acde3bafd840c2e8977550bcede0f70ef5
   tree        clean
   run record  r13
   sign-off    PASS, report of 2026-12-20 18:46:53 UTC

   file                        bytes  sha256
   sourwood_xse.gds        116418958  acee9f7f6d30...
   sourwood_xse.lef          2905637  a514cf681778...
   sourwood_xse_SS.lib       1395739  fd8ac05da64f...
   sourwood_xse_TT.lib       1390337  f359e48eb27d...
   sourwood_xse_FF.lib       1412599  920d04ad09e3...
   sourwood_xse.v           14484512  adff318bbeec...
   sourwood_xse_SS.spef     90908557  0d7cf99c3421...
   sourwood_xse_TT.spef     90908552  54c267ba4511...
   sourwood_xse_FF.spef     90908551  ab0d4862e1a2...
   sourwood_xse_func.sdc      273678  fc1e4beae139...
   sourwood_xse_shift.sdc     248413  140a89df6654...
   interface.rst               14557  b6ce8b326364...
   measurements.rst            13895  8039e07001da...

4 Not run
=========

No chip-level flat timing was run. The antenna check is not applicable, since
the kit has no antenna rules. The planted congestion fault is not run on the
1.1 layout, which has no global-route DEF. SRAM timing and power rest on the
typical-only view and the drop on an assumed bump plan, so those figures are
estimates.
