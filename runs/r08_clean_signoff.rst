==============================================================================
r08 Whole sign-off from a clean checkout after the second review
==============================================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit b66d650
with an empty build folder: kit set-up, synthesis, floorplan with the frozen
outline and the new power grid, scan, placement, clock trees, routing, GDS,
the views of every corner, the whole sign-off run with its record, and the own
routed checks with their planted faults. It took 38 minutes, with other work
beside it.

2 Result
========

The sign-off report ended as below.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1650 s
   PASS  sdc          21 of 21 items passed, 1653 s
   PASS  mutants      2 of 2 items passed, 1701 s
   PASS  drc          3 of 3 items passed, 1738 s
   PASS  ir           2 of 2 items passed, 1786 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sourwood_xse: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

The clone stands outside the project's usual place, so the run found no lock
to compare; ``signoff run --only lock`` in the working tree of the same commit
passed. The own routed checks passed, and each planted fault failed them as it
must.

.. table:: Main figures of the clean run

   ===============================  ==================================
   Figure                           Value
   ===============================  ==================================
   setup slack, func, SS            +114.5 ps
   hold slack, func, FF             +4.9 ps
   setup slack, shift, SS           +4.42 ns
   clock-pin slew, TT               36.1 ps
   port skew, clk, SS               14.6 ps
   clock skew at SS (own check)     58.7 ps, latency up to 284.2 ps
   placed cells, cell area          66,903, 11,757 um2
   utilization, SLVT share          61.5%, 7.0%
   DRC, router violations           0, 0
   coverage, lines and branches     99.5%, 99.1%
   mutants, all and control         96.7%, 100%
   power (workload, TT)             114.0 mW, 89.1 mW of it in the SRAMs
   static IR drop, VDD and VSS      2.80%, 1.80%
   ===============================  ==================================

3 Open
======

The worst hold path at FF ends at a count SRAM's data pins with 4.9 ps. The
drop is worst at the sign SRAMs, and rests on the typical-only SRAM model, the
3 mW of the specification and an assumed bump plan, so it is an estimate. The
scan shift simulation through every chain was not part of this run.
