==============================================================================
r25 Release 2.1 run
==============================================================================

1 Run
=====

Run r25 is the release run of 2.1, in a clean clone of commit 06a9221 (tag
``v2.1``) with an empty build folder and the locked limits beside the
clone. It ran ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads, which
built the layout from the sources and signed it off at 1 GHz and then at
900 MHz, followed by every own check and planted fault, in 66 minutes beside
other runs. ``make handoff HANDOFF_RECORD=r25`` and ``make drc-seeds``
followed in the same clone.

Both verdicts are SIGNOFF PASS under the release bars, each with 29 checks,
the lock and the record among them: every figure equals run r24's within
the record's bar (runs/r25/signoff_*.txt). The GDS equals that of run r24
byte for byte (SHA-256 e16b507d...).

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   figures: power_mw=118.49 period_ns=1 setup_slack_ns=0.034824 hold_slack_ns=0.015242
   SIGNOFF PASS sourwood_xse_1ghz: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults
   PASS  lock         3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   figures: power_mw=111.61 period_ns=1.111 setup_slack_ns=0.14582 hold_slack_ns=0.015242
   SIGNOFF PASS sourwood_xse: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

Every own check passed and every planted fault failed as it must, as in run
r24: the routed checks and their 14 faults, the spare reach (22.8 um), the
563 pins of the 1.0 table, the bump points of both configurations, the scan
shift through all eight chains, the reset simulation, the unit benches, the
aligner proof and the four long runs.

2 Hand-off
==========

``make handoff HANDOFF_RECORD=r25`` wrote build/handoff with the 15 files
below and a manifest that names commit 06a9221, a clean tree, this run and
both sign-off verdicts (runs/r25/handoff_manifest_head.txt). Its sums are
releases/2v1.sha256, against which ``make release-build RELEASE=2.1``
compares a later rebuild. Each of the four SDCs was read back in the router
and in a fresh timer with no mode or grade set and gave exactly the slack of
the committed SDC in its mode and grade. The two shift files are equal. The
LEF keeps the 1.0 outline and all 563 pins.

.. code-block:: text

   sourwood_xse.gds               114753908  e16b507ddce865a3...
   sourwood_xse.lef                 3243549  9aefa4c5792023d5...
   sourwood_xse_SS.lib              1476790  9fa40dda8950518c...
   sourwood_xse_TT.lib              1421486  e2792e41607a36d8...
   sourwood_xse_FF.lib              1431345  64fed709d6a10c48...
   sourwood_xse.v                  13939438  228b083247250779...
   sourwood_xse_SS.spef            91307693  77f3579335771fa7...
   sourwood_xse_TT.spef            91307695  5a16318459b6df46...
   sourwood_xse_FF.spef            91307779  868c166ddaedbfa1...
   sourwood_xse_func_1ghz.sdc        249521  fc23185c93e7df0e...
   sourwood_xse_shift_1ghz.sdc       256924  2f95abae5416d3ac...
   sourwood_xse_func_900mhz.sdc      249521  7174e15e2ab3f186...
   sourwood_xse_shift_900mhz.sdc     256924  2f95abae5416d3ac...
   interface.rst                      22563  6628e803783e415f...
   measurements.rst                   14017  663e97c9cc2d9eda...

3 DRC seeds
===========

``make drc-seeds`` ran the DRC check with seeds 1 to 9 on the release GDS,
three at a time, each judging 116 of the die's 580 10-um windows drawn by
its seed. Each passed (runs/r25/drc_seeds.txt). The union of the nine
samples was not counted.

.. code-block:: text

   seed 1: PASS  drc          3 of 3 items passed, 984 s
   seed 2: PASS  drc          3 of 3 items passed, 971 s
   seed 3: PASS  drc          3 of 3 items passed, 984 s
   seed 4: PASS  drc          3 of 3 items passed, 1012 s
   seed 5: PASS  drc          3 of 3 items passed, 1009 s
   seed 6: PASS  drc          3 of 3 items passed, 978 s
   seed 7: PASS  drc          3 of 3 items passed, 983 s
   seed 8: PASS  drc          3 of 3 items passed, 983 s
   seed 9: PASS  drc          3 of 3 items passed, 994 s

The whole run, sign-off, hand-off and DRC seeds together, took 131 minutes.

4 Other runs of the release
===========================

``make seeds`` ran every test of the testbench at seeds 1 to 64 on the
release sources: 0 of 768 runs fail (runs/r25/seeds.txt). The 35 hand
mutants were killed on the same sources beside run r24
(runs/r24/hand_mutants.txt). No earlier release was rebuilt by ``make
release-build`` in this run.

The test command ran on a clean clone of commit 06a9221 with an empty home
folder, as continuous integration runs it (``.ci/run``): it passed in 22.0
minutes, beside the DRC seeds of this run.

5 Open and not checked
======================

- Global-route overflow: 1 track, listed in signoff/pending.
- ``make seeds-event`` was not run. No chip-level flat timing was run.
- The DRC check judges sampled windows (section 3).
- The open items of the README and of run record r24 stand.
