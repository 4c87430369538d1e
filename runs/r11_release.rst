==============================================================================
r11 Release 1.0
==============================================================================

1 Run
=====

Release 1.0 is tag ``v1.0``, commit 0b799f8. The release run cloned that
commit beside the project's usual checkout, so that the lock comparison ran
too, and ran in turn:

- ``make signoff SIGNOFF_FLAGS=--release``, which builds every stage from the
  kit set-up to the GDS and views, runs the whole sign-off with the release
  bars, under which an open item fails and the figures are compared with
  runs/signoff.csv, and then every own check with its planted faults;
- ``make paths``, the worst and interface paths of each corner and mode;
- ``make handoff HANDOFF_RECORD=r11``, the hand-off folder and its manifest.

The sign-off command refuses ``--record`` together with ``--release``, so the
figures were recorded by r10, from the same RTL, constraints and layout flow,
and this run compared its figures with them.

2 Result
========

The three steps took 53 minutes together and ended as below, in a clean tree
of commit 0b799f8.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 547 s
   PASS  ir           2 of 2 items passed, 1760 s
   PASS  drc          3 of 3 items passed, 1777 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sourwood_xse: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   route_overflow: 49 tracks over capacity (limit 60)
   scan shift: all 8 chains passed over 5392 cycles
   proof-aligner: PASS

Every figure of the sign-off report equals r10's: setup +71.6 ps at SS, hold
+13.7 ps at FF in both modes, shift setup +4.44 ns, die area 54,678 um2,
71,276 cells, IR drop 2.60% on VDD and 1.90% on VSS, 113.2 mW, clock slew
35.4 ps, port skew 13.2 ps, DRC 0, coverage 99.5% and 99.1%, mutants 96.7%
and 100%. The own routed checks, the scan shift, the reset simulation, the
unit benches and the proof passed, and all eleven planted faults of the
routed checks, the three of the scan shift, the two of the reset simulation,
the depth changes of the unit benches and the two faults of the proof failed
as they must.

The path reports now read the parasitics before the constraints, as
sign-off does, and their worst setup slack at SS (+71.1 ps) is within 0.5 ps
of sign-off's; r10's reports, read the other way round, gave +66.9 ps. The
views' interface timing is unchanged from r10.

3 Hand-off
==========

``make handoff`` built build/handoff/ from the signed-off layout. Both plain
SDCs read cleanly in a fresh timer and in the router and gave exactly the
committed SDC's slack at every corner, and the check for the withdrawn macro
passed on all 13 files. The manifest reads as below (SHA-256 shortened here).

.. code-block:: text

   commit      0b799f8e0f37bdd531c2f822aed4ea430609b81c
   tree        clean
   run record  r11
   sign-off    PASS, report of 2026-12-20 11:44:14 UTC

   file                        bytes  sha256
   sourwood_xse.gds        115978946  3e077c9b5fdb...
   sourwood_xse.lef          2896695  6b8a22169366...
   sourwood_xse_SS.lib       1395881  d7075fe191c3...
   sourwood_xse_TT.lib       1390820  e2a371b90fe2...
   sourwood_xse_FF.lib       1412259  8693a3b02e67...
   sourwood_xse.v           14448836  17549d22c94c...
   sourwood_xse_SS.spef     90330596  ea01aa2bcee6...
   sourwood_xse_TT.spef     90330591  bf690a9f7cb4...
   sourwood_xse_FF.spef     90330589  a4dcae6d852e...
   sourwood_xse_func.sdc      275470  fcf5b1b5510b...
   sourwood_xse_shift.sdc     248413  a2effe3d1c40...
   interface.rst               12999  849a1efa8d1a...
   measurements.rst            13895  8039e07001da...

The LEF, Liberty, netlist and SPEF are byte for byte those that the same flow
built for r10. The GDS has the same size and differs in 1,470 bytes, since
the GDS merge writes the time of writing into its library and structure
records.

4 Not run
=========

No chip-level flat timing was run. The antenna check is not applicable, since
the kit has no antenna rules. SRAM timing and power rest on the typical-only
view and the drop on an assumed bump plan, so those figures are estimates.
