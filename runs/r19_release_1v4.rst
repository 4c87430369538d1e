==============================================================================
r19 Release 1.4 run
==============================================================================

1 Run
=====

Run r19 is the release run of 1.4, in a clean clone of commit b6fbf9b (tag
``v1.4``) with an empty build folder and a copy of the locked limits beside
it. It ran ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff
HANDOFF_RECORD=r19``, at 8 threads, beside the DRC runs of section 3. The
whole run took 34 minutes.

The verdict under the release bars is SIGNOFF PASS. Every figure of the
sign-off report equals run r18's (the ``record`` check passed on all 20
figures), and the GDS equals that of run r18 byte for byte.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   figures: cell_area_um2=11225 wire_length_um=6.1619e+05 power_mw=111.79
            setup_slack_ns=0.080761 hold_slack_ns=0.013726
   SIGNOFF PASS sourwood_xse: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

Every own check passed on the rebuilt layout, and each planted fault failed
as it must: the scan shift through all eight chains, the clock plan's bars,
1,687 hold buffers, the spare groups (worst reach 23.0 um, none used), the
563 pins of the 1.0 table, the withdrawn macro, the reset simulation, the
unit benches and the mutant proof. Global routing ended with no overflow.

2 Hand-off
==========

The hand-off's manifest names commit b6fbf9b, a clean tree and this run. Its
sums are releases/1v4.sha256, against which ``make release-build
RELEASE=1.4`` compares a later rebuild. The measurement report equals the
1.3 hand-off's, since the RTL did not change. The LEF keeps the 1.0 outline
and all 563 pins (the own pin check), and the integration notes give the
interface timing of the new views.

3 DRC with seeds
================

The DRC check ran once more for each seed from 1 to 9 on the GDS of run r18,
which equals this run's byte for byte, each with its own output folder, so
that other samples of the die's 10-um windows were judged.

Each seed's run judged 116 of the die's 580 windows and passed, as the table
below gives. Markers in the rules that stock blocks also break are not
judged by the check; their counts are given for comparison. The samples of
different seeds may overlap, and their union was not counted. Seeds 7 to 9
ran a second time, after the first runs stopped when the disk filled.

.. table:: DRC with seeds 1 to 9

   ======  ========  ==========  ==============================  ========
   Seed    Result    Windows     Markers not judged (rules)      Time (s)
   ======  ========  ==========  ==============================  ========
   1       PASS      116         76,742 (18)                     1421
   2       PASS      116         76,020 (18)                     1416
   3       PASS      116         77,422 (18)                     1427
   4       PASS      116         74,399 (18)                     1103
   5       PASS      116         74,079 (18)                     1091
   6       PASS      116         72,569 (18)                     1069
   7       PASS      116         75,302 (18)                     1650
   8       PASS      116         75,270 (18)                     1651
   9       PASS      116         77,088 (17)                     1708
   ======  ========  ==========  ==============================  ========

4 Earlier releases rebuilt
==========================

``make release-build RELEASE=1.2`` and ``RELEASE=1.3`` rebuilt commits
0554e8c and 98d94af in clones of their own, after the 1.4 flow changes, and
each ran its own ``make signoff`` (SIGNOFF OPEN, with the power goal listed
open in those releases) and ``make handoff``. All thirteen hand-off files of
each equal the release's sums byte for byte (releases/1v2.sha256 and
releases/1v3.sha256), in 34 and 27 minutes. The 1.2 rebuild ran a second
time, after the first stopped when the disk filled.

.. code-block:: text

   compare_release: sourwood_xse.gds         1a7434c0ebd6a591 equals the release
   compare_release: sourwood_xse.lef         9489837e6ade3d73 equals the release
   compare_release: sourwood_xse.v           8939d1a83a2798dd equals the release
   compare_release: sourwood_xse_func.sdc    98edc3e8751a4144 equals the release
   compare_release: interface.rst            9d4e8e1c1943b842 equals the release  (1.3)
   compare_release: interface.rst            ec8cce8370143a3b equals the release  (1.2)

5 Testbench seeds and hand mutants
==================================

On the 1.4 sources, ``make seeds`` ran every test of the testbench at seeds
1 to 64 and ``make hand-mutants`` ran the fifteen hand mutants of the
counter logic against the testbench. The RTL, testbench and model equal
those of release 1.3.

.. code-block:: text

   total: 0 of 768 runs fail, in 0 of 12 tests, 64 seeds from 1 to 64, 145 s
   hand-mutants: control                      all 12 runs pass, 132 s
   hand-mutants: 15 of 15 killed, 0 survived, 0 listed survivors, 0 errors, 839 s in all

6 Not run
=========

``make seeds-event`` was not run again. ``make paths`` was not run. No
chip-level flat timing was run.
