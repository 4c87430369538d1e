==============================================================================
r21 Release 1.5 run
==============================================================================

1 Run
=====

Run r21 is the release run of 1.5, in a clean clone of commit 6f4e12d (tag
``v1.5``) with an empty build folder. It ran ``make signoff
SIGNOFF_FLAGS=--release`` at 8 threads, which built the 1.4 layout from its
sources and signed it off (SIGNOFF PASS, every own check and planted fault
passing), then the patched copy, the ECO and the 1.5 views and GDS. The copy
of the locked limits had not been put beside the clone, so the 1.5 sign-off
found no lock to compare; that part was stopped a minute in, the limits were
copied, and the 1.5 part ran again on the same build with the same variables
(``make signoff-1.5`` with the 1.5 layout's variables and
``SIGNOFF_FLAGS=--release``). ``make handoff HANDOFF_RECORD=r21`` followed.

Both verdicts are SIGNOFF PASS. Under the release bars the 1.5 run passed 30
checks, the lock and the record among them: every figure equals run r20's
within the record's bar. The 1.5 GDS equals that of run r20 byte for byte
(SHA-256 e2bce448...), the one that the DRC seeds of r20 judged, and the 1.4
GDS rebuilt in this run equals the release 1.4 hand-off's.

.. code-block:: text

   SIGNOFF PASS sourwood_xse: 28 passed; not applicable: lock, frozen,
            antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS sourwood_xse-1v5: 30 passed; not applicable: antenna,
            rebuilt, levels, faults

Every own check passed on both rebuilt layouts, and each planted fault
failed as it must. For 1.5 these are the equivalence of the routed netlist
with the patched synthesis, the GDS layer comparison (M1 to M7 and V1 to V6,
no layer below M1) and its moved-cell fault, the spare check with the 32
taken cells and its resized taken cell, the clock plan's bars with the new
sinks, the scan shift through every chain at its new length, the 563 pins of
the 1.0 table, and the patched copy's reset simulation, unit benches, proof
and the four long runs.

2 Hand-off
==========

The hand-off in build/handoff_1v5 holds the 13 files of the list below,
with a manifest that names commit 6f4e12d, a clean tree, this run and the
1.5 sign-off report. Its sums are releases/1v5.sha256, against which ``make
release-build RELEASE=1.5`` compares a later rebuild. The GDS is the 1.5 GDS
above. The LEF keeps the 1.0 outline and all 563 pins, and both SDCs equal
those of release 1.4, since the constraints did not change. The memory map
is the interface document of this commit, with the flags' rules.

.. code-block:: text

   sourwood_xse.gds        111225778  e2bce4485fb43514...  build/sourwood_xse_1v5/final.gds
   sourwood_xse.lef          2775865  a0d54bde9e39e2fb...  build/sourwood_xse_1v5/views/
   sourwood_xse.v           13443530  2f6d85250dbc2493...  build/sourwood_xse_1v5/final.v
   interface.rst               20656  74e96d4b31843b50...  doc/interface.rst

The release run took 1 hour 23 minutes from the clone to the hand-off, on a
machine shared with the other runs of sections 3 to 5: 32 minutes to the end
of the 1.4 sign-off and its own checks, and 49 minutes for the 1.5 part, run
again with the limits in place, and the hand-off.

3 Checks of the patched sources
===============================

``make seeds-1.5`` ran every test of the patched testbench at seeds 1 to 64
on the sources of commit 6f4e12d: 0 of 768 runs fail (runs/r21/
seeds_1v5.txt). ``make hand-mutants-1.5`` killed 32 of 32 hand mutants, the
fifteen of 1.4 and seventeen of the flag logic, against the twelve runs and
the four long runs, with the unmutated copy passing all sixteen
(runs/r21/hand_mutants_1v5.txt). That run was made on a copy of the same
sources before two comments of the patch were reworded and the long runs
were set side by side in ``make flags-long``, which changes no run.

.. table:: Long runs of make flags-long

   ========================  ==========  ===========================================
   Run                       Cycles      Cases
   ========================  ==========  ===========================================
   ``overflow_frame_err``    197,674     ``FRAME_ERR`` to 0xFFFE, 0xFFFF and over;
                                         read at and after the setting edge; clear
                                         in the cycle of the first overflow
   ``overflow_reset_lost``   393,900     first overflow by +3 at 0xFFFD, +2 at
                                         0xFFFE and +1 at 0xFFFF
   ``overflow_packets``      1,247,514   ``PACKETS`` wrap to 0 with its flag, clear
   ``overflow_reset_close``  3,015,384   ``RESET_CLOSE`` to 0xFFFF and over
   ========================  ==========  ===========================================


4 Release 1.4 rebuilt
=====================

``make release-build RELEASE=1.4`` rebuilt commit b6fbf9b in a clone, beside
this run, and all 13 hand-off files equal releases/1v4.sha256.

5 Continuous integration
========================

``.ci/run`` passed on a clean clone of commit 6f4e12d with an empty home
folder and a copy of the locked limits, in 28.5 minutes, beside this run on
a loaded machine. It now runs the patched copy's bench, coverage, mutants
and own checks, the four long runs among them, after the 1.4 checks.

6 Not checked
=============

- The long runs use seed 1 only, on the unoptimised build, and are not part
  of the sign-off bench's coverage, mutant draw or gate-level runs.
- ``RESET_LOST``'s first overflow by +3 at 0xFFFE and by +2 or +3 at 0xFFFF,
  and a clear in the cycle of a first overflow on counters other than
  ``FRAME_ERR``, are not run (each needs another run-up).
- ``make seeds-event`` was not run for release 1.5.
- The SRAM macros have a typical view only, so power, drop and the SRAM
  paths are estimates.
