==============================================================================
r23 Release 2.0 run
==============================================================================

1 Run
=====

Run r23 is the release run of 2.0, in a clean clone of commit 384d1da (tag
``v2.0``) with an empty build folder and the locked limits beside the
clone. It ran ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads, which
built the layout from the sources and signed it off at 1 GHz and then at
900 MHz, followed by every own check and planted fault, in 48 minutes beside
other runs. ``make handoff HANDOFF_RECORD=r23`` and ``make drc-seeds``
followed in the same clone.

Both verdicts are SIGNOFF PASS under the release bars, each with 29 checks,
the lock and the record among them: every figure equals run r22's within
the record's bar (runs/r23/signoff_*.txt). The 900 MHz configuration read
``clk`` at 1.111 ns although the flow's settings export ``XSE_GRADE`` as
1ghz (design review R80). The GDS equals that of run r22 byte for byte
(SHA-256 dbe866df...).

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   figures: power_mw=120.12 period_ns=1 setup_slack_ns=0.03141 hold_slack_ns=0.013778
   SIGNOFF PASS sourwood_xse_1ghz: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults
   PASS  lock         3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   figures: power_mw=113.08 period_ns=1.111 setup_slack_ns=0.14241 hold_slack_ns=0.013778
   SIGNOFF PASS sourwood_xse: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

Every own check passed and every planted fault failed as it must, as in run
r22: the routed checks and their 14 faults, the spare reach (22.8 um), the
563 pins of the 1.0 table, the bump points of both configurations, the scan
shift through all eight chains, the reset simulation, the unit benches, the
aligner proof and the four long runs.

2 Hand-off
==========

``make handoff HANDOFF_RECORD=r23`` wrote build/handoff with the 15 files
below and a manifest that names commit 384d1da, a clean tree, this run and
both sign-off verdicts (runs/r23/handoff_manifest_head.txt). Its sums are
releases/2v0.sha256, against which ``make release-build RELEASE=2.0``
compares a later rebuild. Each of the four SDCs was read back in the router
and in a fresh timer with no mode or grade set and gave exactly the slack of
the committed SDC in its mode and grade. The two shift files are equal,
because shift mode runs both clocks at 10 ns in either grade. The LEF keeps
the 1.0 outline and all 563 pins.

.. code-block:: text

   sourwood_xse.gds               113539662  dbe866df86f69c0b...
   sourwood_xse.lef                 2966036  bb414e88635cfc71...
   sourwood_xse_SS.lib              1474326  ca21e913efdcb31f...
   sourwood_xse_TT.lib              1470116  d9faa8499e1b6a9e...
   sourwood_xse_FF.lib              1467075  6e10865420050337...
   sourwood_xse.v                  13824878  d669b02dc39fc455...
   sourwood_xse_SS.spef            91913421  170c906893f316f0...
   sourwood_xse_TT.spef            91913423  76f2b5a88d803238...
   sourwood_xse_FF.spef            91913465  16a2e4d513cbe920...
   sourwood_xse_func_1ghz.sdc        267005  05be294b072fb923...
   sourwood_xse_shift_1ghz.sdc       247746  0a9c9ccf30a6875e...
   sourwood_xse_func_900mhz.sdc      267005  6b04ccb2c0f9c9aa...
   sourwood_xse_shift_900mhz.sdc     247746  0a9c9ccf30a6875e...
   interface.rst                      20865  fbddd93daee28427...
   measurements.rst                   13943  640faf948c986a6e...

3 DRC seeds
===========

``make drc-seeds`` ran the DRC check with seeds 1 to 9 on the release GDS,
three at a time, each judging 116 of the die's 580 10-um windows drawn by
its seed. Each passed (runs/r23/drc_seeds.txt). The union of the nine
samples was not counted.

.. code-block:: text

   seed 1: PASS  drc          3 of 3 items passed, 920 s
   seed 2: PASS  drc          3 of 3 items passed, 904 s
   seed 3: PASS  drc          3 of 3 items passed, 921 s
   seed 4: PASS  drc          3 of 3 items passed, 927 s
   seed 5: PASS  drc          3 of 3 items passed, 922 s
   seed 6: PASS  drc          3 of 3 items passed, 882 s
   seed 7: PASS  drc          3 of 3 items passed, 850 s
   seed 8: PASS  drc          3 of 3 items passed, 867 s
   seed 9: PASS  drc          3 of 3 items passed, 874 s

The whole run, sign-off, hand-off and DRC seeds together, took 100 minutes.

4 Other runs of the release
===========================

``make seeds`` ran every test of the testbench at seeds 1 to 64 on the
release sources: 0 of 768 runs fail (runs/r23/seeds.txt). The 32 hand
mutants were killed on the same sources beside run r22
(runs/r22/hand_mutants.txt).

``make release-build RELEASE=1.4 RELEASE_TARGET="gds views"`` rebuilt the
1.4 layout and hand-off from commit b6fbf9b, and all 13 files equal the
sums of releases/1v4.sha256 (runs/r23/release_build_1v4.txt).
``make release-build RELEASE=1.5 RELEASE_TARGET=eco-layout`` rebuilt the
1.4 layout, the patched copy and the ECO from commit 6f4e12d, and all 13
files equal the sums of releases/1v5.sha256 (runs/r23/release_build_1v5.txt).
The two rebuilds took 6 and 7 minutes. Each old commit's own ``make
signoff`` was not run, because its lock check compares its 1.4 testbench
with the locked one of 2.0.

The test command ran on a clean clone of commit 384d1da with an empty home
folder, as continuous integration runs it (``.ci/run``): it passed in 17.4
minutes, beside this run. A second dry run on commit 69064a7, which adds
this record, passed in 18.0 minutes beside the DRC seeds. Against the 23.6
to 28.5 minutes of release 1.5, the patched copy's own bench, coverage and
mutants are gone, since the sources hold the 1.5 function, and no test was
dropped: the four long runs are among the own checks of ``make ci``.

5 Open and not checked
======================

- Global-route overflow: 1 track, listed in signoff/pending (run record
  r22, section 3).
- Power at 900 MHz is 0.22 mW under its bar.
- ``make seeds-event`` was not run. No chip-level flat timing was run.
- The DRC check judges sampled windows (section 3).
