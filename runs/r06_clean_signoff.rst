==============================================================================
r06 Whole sign-off from a clean checkout
==============================================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
1ee642e with an empty build folder: kit set-up, synthesis, floorplan with the
frozen outline, scan, placement, clock trees, routing, GDS, the views of every
corner, the whole sign-off run with its record, and the own routed checks with
their planted faults. It took 49 minutes on the machine while other work ran
beside it, of which the sign-off run took 44.

2 Result
========

The sign-off report ended as below.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 2631 s
           fail drop/VDD: 8.3386 % (at most 3), 58.4 mV at u_buffers.u_data_h1_b0_w0.u_macro
           fail drop/VSS: 33.214 % (at most 3), 232 mV at u_buffers.u_data_h0_b0_w0.u_macro
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row sourwood_xse:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sourwood_xse (not signed off): 27 passed; failed: record; open: ir

The record check failed only because its pending row outlived the record that
the run wrote; the row is removed and runs/signoff.csv is committed, so the
next run of this layout ends OPEN with static IR drop as the one open item.

.. table:: Main figures of the clean run

   ===============================  ===================
   Figure                           Value
   ===============================  ===================
   setup slack, func, SS            +67.1 ps
   hold slack, func, FF             +8.0 ps
   setup slack, shift, SS           +4.49 ns
   clock skew, latency (sign-off)   36.0 ps, 240.7 ps
   port skew                        10.9 ps
   placed cells, cell area          60,145, 10,241 um2
   utilization                      60.8%
   DRC, router violations           0, 0
   coverage, lines and branches     99.5%, 98.4%
   mutants, all and control         96.7%, 100%
   power (workload, TT)             111.4 mW, 89.1 mW of it in the SRAMs
   static IR drop, VDD and VSS      8.34%, 33.2%
   ===============================  ===================

3 Open
======

Static IR drop is the open item. The drop is worst at the data SRAMs' supply
pins; the M8 straps cover only the macro bands, and the bump plan leaves the
west edge without a VSS feed within 50 um. A grid with thin M8 straps over the
rows, midway between the rails, M8 straps over each macro, and VDD and VSS
bumps interleaved on one 25-um grid centred on the die was built and routed on
a branch of this commit. Routing, DRC, LVS and slack stayed clean on it
(setup +84.6 ps at SS, hold +9.1 ps at FF), and the drop fell to 5.95% on VDD
and 19.1% on VSS, worst at the narrow sign SRAMs, whose macro-grid M8 straps
join nothing beyond their own macro. It is not merged, because it does not
close the limit and was not taken through a whole sign-off run. The SRAM power rests on the typical-only macro model and
the 3 mW of the specification, so the drop figures are estimates.
