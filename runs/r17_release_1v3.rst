==============================================================================
r17 Release 1.3 run
==============================================================================

1 Run
=====

Run r17 is the release run of 1.3, in a clean clone of commit 98d94af (tag
``v1.3``) with an empty build folder. It ran ``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff HANDOFF_RECORD=r17``, at 8
threads. The flow took 3 minutes from synthesis to the merged GDS, and the
sign-off run 30 minutes beside a continuous-integration run.

The clone lay where no copy of the locked limits was beside it, so the
``lock`` check of that run had nothing to compare. It ran again in the same
clone with the limits beside it (``--only lock``), and passed.

Every figure of the sign-off report equals r14's and r16's (the ``record``
check passed on all 20 figures). Under the release bars the verdict is
SIGNOFF FAIL, because the power goal, which stays open, fails them. Every
other check passed.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   FAIL  goals        5 of 6 items passed
           fail power_mw: 113.77 (at most 113.3) [open: ...]
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL sourwood_xse (not signed off): 27 passed; failed: goals;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed              (second run, --only lock)

Every own check passed on the rebuilt layout, and each planted fault failed
as it must: the scan shift through all eight chains, the clock plan's bars,
1,264 hold buffers, the spare groups (worst reach 22.2 um, none used), the
563 pins of the 1.0 table, the withdrawn macro, the reset simulation, the
unit benches and the mutant proof.

2 Hand-off
==========

The hand-off's manifest names commit 98d94af, a clean tree and this run. Its
eleven layout files and the measurement report equal the release 1.2
hand-off byte for byte (releases/1v2.sha256). Only the interface document
differs, by its new section on ``NOSLOT_ERR`` after a reset and its revision
row. Its sums are releases/1v3.sha256, against which ``make release-build
RELEASE=1.3`` compares a later rebuild.

.. code-block:: text

   compare_release: sourwood_xse.gds         1a7434c0ebd6a591 equals the release
   compare_release: sourwood_xse.v           8939d1a83a2798dd equals the release
   compare_release: sourwood_xse_SS.spef     3ba7224c69c3b943 equals the release
   compare_release: sourwood_xse_func.sdc    98edc3e8751a4144 equals the release
   compare_release: sourwood_xse_shift.sdc   c0a3d709ac27c3ed equals the release

3 Continuous integration
========================

``.ci/run`` passed on another clean clone of commit 98d94af, with an empty
home folder and a copy of the locked limits beside it, in 14.5 minutes.

4 Not run
=========

The DRC check with seeds 1 to 9 was not run again, because the GDS equals
the one whose seeds 1 to 9 passed in r15. ``make release-build`` was not run
for 1.2 or any earlier release, since the sources of the layout did not
change.
