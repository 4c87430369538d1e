==============================================================================
r07 Second review: RTL freeze again, clock trees and power grid
==============================================================================

1 Run
=====

The second review of the plan (design review R14 to R18) changed the RTL at
commit b41cb60: the reset synchronizers now sample the pin for assertion as
well as release, and the sign FIFO holds 184 words. The constraints gained the
20 ps of clock-pin skew on paths between ``clk`` and ``axil_clk``. The flow was
run from synthesis to routing on that RTL, a partial sign-off was run on the
first routed layout, and the clock trees and the power grid were then changed
for what it and the drop analysis showed.

2 Synthesis and outline
=======================

Synthesis gave 53,200 cells with 18,804 registers and 9,079.3 um2 of cell
area, against 49,340 cells and 8,025.3 um2 at the first freeze (r05). The
sign FIFO's 88 extra words account for 2,816 of the new registers. The
outline follows from the new area at 56%, as the specification requires.

.. table:: Outline at the two freezes

   ===========================  ======================  ======================
   Figure                       r05                     r07
   ===========================  ======================  ======================
   cell area, synthesis         8,025.3 um2             9,079.3 um2
   core                         183.87 x 275.94 um      187.27 x 281.07 um
   die                          188.19 x 280.26 um      191.59 x 285.39 um
   south band margin            12.11 um                15.51 um
   placed setup slack, SS       +57.4 ps                +26.6 ps
   ===========================  ======================  ======================

3 First routed layout
=====================

The layout routed with 0 violations. A sign-off run of timing, equivalence,
structure and crossings on it gave setup +50.9 ps and hold +5.4 ps, with 36 of
36 slack items passing in both modes and the inter-clock uncertainty in place.
Two checks failed:

.. code-block:: text

   FAIL  crossings    2 of 4 items passed
           fail reset/rst_n: u_rst_core.stage2_n: matches no crossing ...
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 63.785 ps (at most 60),
                u_buffers.g_half[0].g_bank[0].data_q[50]$_DFF_P_/CLK; 5 of 18804 pins over

The crossing entries still named the second synchronizer stage, which the
reset pin no longer reaches; they now name the first stage alone. The slew
miss was one capture register placed 50 um west of the other 12 sinks of its
leaf buffer, which the tree builder had put in one cluster. Clusters now span
at most 30 um and the tree builder is given the 60 ps limit; the worst clock
pin at TT then read 38.4 ps in the flow's own timing.

With the narrower clusters the skew at SS, SRAM clock pins included, rose to
84.5 ps, over the flow's 80 ps check. The SRAMs were the late pins: their own
buffers, fed at the leaf level, came out 30 to 60 ps behind the registers.
Feeding them one level above the nearest leaf brought the skew to 69.0 ps.

4 Power grid
============

The drop analysis of r06 showed the current reaching each macro only along the
M9 strap above it, because the M8 straps of the macro bands joined nothing
beyond their own macro. Thin M8 straps (0.12 um at 1.08 um) now run midway
between the rails across the whole core, built before the macro connections so
that no macro grid cuts them, with 1.6-um M9 straps and the interleaved bump
plan of the specification's power section. On the r05 outline that gave VDD
2.48% and VSS 2.68%, with routing, DRC, LVS and slack clean.

On the new outline the same grid gave:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 4.0293 % (at most 3), 28.2 mV at u_buffers.u_sign_h1.u_macro

A sign macro is 8.36 um wide, less than two strap pitches, so its place on the
grid decides whether one or two straps of a net cross it, and the wider core
had left each sign macro under one VDD strap. The floorplan now moves the sign
pair west by the least that gives each sign macro two straps of each net (1.78
um here), and the grid script stops the flow if a sign macro has fewer. That
check fails on the old placement (``u_sign_h0 has 1 VDD straps on M9, fewer
than 2``).

.. table:: Before and after

   =================================  ==============  ==============
   Figure                             First routing   Final layout
   =================================  ==============  ==============
   setup slack, SS (flow)             +90.5 ps        +97.9 ps
   hold slack, FF (flow)              +6.0 ps         +5.4 ps
   clock-pin slew, TT, worst          75.4 ps         39.2 ps
   clock skew, SS, with SRAMs         84.5 ps         58.7 ps
   static IR drop, VDD                8.34% (r06)     2.80%
   static IR drop, VSS                33.2% (r06)     1.80%
   =================================  ==============  ==============

A trial with the hold margin of global routing raised from 5 to 12 ps left
the worst hold path at FF unchanged (4.6 ps, into a count SRAM's data pins) and
cost 11 ps of setup, so the margin stays at 5 ps. Why the repair leaves those
pins was not found.

The drop figures rest on the typical-only SRAM model and the 3 mW of the
specification, so they are estimates. The whole sign-off of the final layout
is run r08.
