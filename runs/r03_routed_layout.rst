==============================================================================
r03 Clock trees, routing and the first full sign-off
==============================================================================

1 Run
=====

The placed layout of r02 was taken through clock trees, global and detailed
routing, fill and the GDS merge, and the whole sign-off was run once on the
result (``make signoff``, both modes, every corner). From an unchanged
netlist the layout stages take about four minutes on 8 threads, of which
detailed routing took 20 s on the final layout and up to 17 minutes on an
earlier one. The sign-off took 25 minutes in about 20 GB.

2 Result
========

The figures below come from the stage logs, the corner reports and the
sign-off report. Setup is at SS and hold at FF, in the functional mode.

.. table:: Figures by stage

   ===========================  ================  ================  ================
   Figure                       Clock trees       Global route      Routed
   ===========================  ================  ================  ================
   worst setup slack            -0.1 ps (est.)    +15.6 ps (est.)   +94.3 ps
   total negative setup slack                     0                 0
   worst hold slack             +10.0 ps (est.)   +10.1 ps (est.)   +8.1 ps
   clk latency, SS              242 to 275 ps                       213 to 279 ps
   clk skew, registers, SS      33.5 ps                             65.4 ps
   axil_clk skew, SS            2.2 ps                              9.8 ps
   hold buffers added           4,776             2,876
   router violations                                                0
   ===========================  ================  ================  ================

The estimates before routing count both corners in one session; the routed
figures are sign-off's, one corner at a time. Skew over the registers and
SRAM clock pins is the own check's; sign-off's ``clock_skew_ns`` was 48.8 ps
and its port skew 9.7 ps.

The routed block holds 62,151 cells with 10,344 um2 of cell area, a
utilization of 60.9% and an SLVT share of 5.1%. Global routing left 1,684
gcell edges over the capacity that the 25% layer adjustment leaves, all with
free tracks, and its tightest spot lies at the foot of the pair channels in
the south band (112% of what detailed routing can fill, 0.2% of the die over
100%). The congestion map from the route guides shows the same spots, with
3.4% of the gcells over capacity on their fullest layer; the flow stops
before detailed routing above 8%.

3 Causes and fixes
==================

The tree builder gave the SRAMs a tree of their own. Hung straight on the
nearest register leaf after the tree, four SRAMs shared one leaf over 50 um
of wire and were clocked at 444 ps against 240 ps for the registers, which
cost 10,346 hold buffers. Each SRAM now has a buffer of its own beside its
clock pin, fed from the net that feeds the nearest leaf buffer, which brings
the SRAMs to 257 to 280 ps.

Repair had no bar on the thin cells, so placement used 11,325 of them against
the platform's list. The bar now holds in every layout step. The delay cell
was first left free for hold repair, but as a hold buffer on long nets it
broke the slew limit by up to 126 ps, so it is barred too.

The grid builder patched the rails in the narrow rows between south pairs
with a 0.5-um M9 stripe, 0.55 um from the straps beside it (four router
markers on M9). Rows under 5 um are now dropped when the rows are cut.

Filling after routing placed 599,478 cells; filling before detailed routing
with the decap cells placed 93,414, and the router saw their metal.

The first sign-off of timing failed ``electrical``: 219 ports met logic with
no buffer, and ten hold buffers were over the slew limit. The placement now
buffers every port, and the design repair runs once more after hold repair
at global route, followed by a last hold pass.

4 Sign-off
==========

The verdict was SIGNOFF FAIL, with 25 checks passed. The checks below failed.

.. table:: Failed checks

   ==========  ==================================================================
   Check       Figure
   ==========  ==================================================================
   structure   30 unread inputs (byte offset of the AXI4-Lite addresses, unused
               write data bits); now listed under ``[[allow]]``
   crossings   925 unlisted, among them the two reset synchronizers (now listed)
               and paths from ``rst_n`` and ``axil_rst_n`` through the reset
               bypass, which synthesis merged into an OA222 with other logic
   ir          VDD 8.35% (58.4 mV), VSS 33.3% (233 mV), limit 3%
   record      no row in runs/signoff.csv yet
   ==========  ==================================================================

The drop is worst at the SRAMs' supply pins (89 mW of macro power in all) and
at the west edge of the die. The M8 straps run over the macro bands only and
the M9 straps are vertical, so current from a bump reaches a point 40 to 50 um
away sideways through M8 or the rails. VSS bumps stand 50 um from the west
edge in the bump plan of the sign-off configuration, VDD bumps 25 um.

5 Open
======

The IR drop needs horizontal straps above M2 over the logic band, or a denser
bump plan from the package. The reset bypass must stay a separate gate in the
netlist, so that functional case analysis cuts it. The record row is written by
the next full run with ``--record``.
