==============================================================================
r12 Release 1.1 ECO
==============================================================================

1 Change
========

Release 1.1 adds the read-only ``FRAME_ERR_SIDE`` register at 0x034, which
holds the sideband of the beat that raised the first framing error since
``FRAME_ERR`` was last cleared (Sourwood-XSE specification, sections 2.3, 7
and 12). No port, pin, clock, macro or mode changes. The RTL, model and
testbench change is eco/frame_err_side.patch, which make applies to a copy
of the project in build/sourwood_xse_1v1/src. That copy is synthesized by the
unchanged synthesis step (53,280 cells, 18,853 registers), and its netlist is
the reference of both equivalence checks.

The layout change is eco/frame_err_side.tcl, a stage on the routed 1.0
database that finds the existing objects by query, adds the new cells with
the prefix ``eco1_``, legalizes them into free sites with every 1.0 cell
locked, joins the new flip-flops to the scan chains and the ungated ``clk``
leaves, routes the touched nets again and puts the fill back.

2 Run
=====

Run r12 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 2249331. The
build folder started empty in this session. ``make eco-layout`` first built
the 1.0 layout and views and the ECO from the same inputs, so the run found
those stages up to date and went on to check that the 1.0 views equal release
1.0, patch the copy, run the sign-off of the configuration sourwood_xse-1v1
with its [frozen] table and goals, and run every own check on the result. It
wrote the figures of sourwood_xse-1v1 into runs/signoff.csv.

.. code-block:: text

   compare_release: sourwood_xse.lef         6b8a22169366ca7d equals the release
   compare_release: sourwood_xse.v           17549d22c94c78f7 equals the release
   compare_release: sourwood_xse_FF.spef     a4dcae6d852ed6b5 equals the release
   compare_release: sourwood_xse_SS.spef     ea01aa2bcee61551 equals the release
   compare_release: sourwood_xse_TT.spef     bf690a9f7cb4fd06 equals the release
   PASS  frozen       7 of 7 items passed, 319 s
           note: clock_tree: frozen.except allows 49 changes
   PASS  slack        36 of 36 items passed, 288 s
   PASS  mutants      2 of 2 items passed, 844 s
   PASS  drc          3 of 3 items passed, 877 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sourwood_xse-1v1: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The goals read ``cells_moved`` 0 (at most 0), ``cells_removed`` 0 (at most 0),
``cells_added`` 192 (at most 388) and ``nets_rerouted`` 365 (at most 565). The
frozen items ports, pins, pin order, outline, placement and clock tree show 0
changes outside the new cells.

3 Cells and nets
================

The estimate of the specification (section 12.3) is set against the stage's
report in the table below.

.. table:: Estimate and result

   ==================================  ========  ======  ===============
   Figure                              Estimate  Result  Goal
   ==================================  ========  ======  ===============
   logic cells                         174       175
   drive and hold buffers              20        17
   cells added                         194       192     at most 388
   1.0 cells moved or removed          0         0       0
   nets routed again (stage's count)   565       328
   nets routed again (sign-off)        565       365     at most 565
   ==================================  ========  ======  ===============

The logic came to one cell more than estimated, the reset buffer of the new
logic (section 6), which the estimate left out. Repair added 11 drive buffers on the long sideband wires and 6
hold buffers. The stage counts the nets that it destroyed and routed again
(328). Sign-off's frozen comparison counts every net whose wires differ from
the 1.0 layout (365), including nets whose fill-cell neighbours changed
where a new cell took a fill site.

The new cells lie in the region from (5.1, 166.1) to (144.3, 277.8) um of
the 191.6 by 285.4 um die. The picture runs/eco_region.png shows that region
with the new cells marked in green and the wires above M1 hidden. The 48
cells of the sideband copy stand among the link register's flip-flops, from
x = 5 to 108 um at y = 166 to 198 um. The capture register, its control and
the read and write decode (127 cells) stand beside the register bank, from
x = 113 to 144 um at y = 215 to 278 um, between the SRAM columns. The 17
buffers lie along the sideband wires between the two groups. The largest legalization move was
22.2 um (``eco1_side_select[23]_g``). The 49 new flip-flops joined chain 5,
which grew from 2,632 to 2,681 stages and now returns its pattern inverted.
Each took a leaf of the ungated ``clk`` tree, at most two on one leaf.

.. image:: eco_region.png

4 Timing
========

The table gives the sign-off figures of release 1.0 (r10) and of r12. Power
and IR drop are estimates, since the SRAM views are typical only.

.. table:: Timing before and after

   ===================================  ============  ============
   Figure                               1.0 (r10)     1.1 (r12)
   ===================================  ============  ============
   setup, SS, func                      +71.6 ps      +71.6 ps
   hold, FF, func                       +13.7 ps      +13.0 ps
   setup, SS, shift                     +4.44 ns      +4.44 ns
   hold, FF, shift                      +13.7 ps      +13.0 ps
   power, TT, workload                  113.2 mW      113.3 mW
   IR drop, VDD and VSS                 2.60%, 1.90%  2.60%, 1.90%
   ===================================  ============  ============

The worst setup path through the new logic at SS runs from the scan enable
port into a sideband copy flip-flop (``eco1_u_input.frame_err_side[21]``),
+108.3 ps on the extracted wires. In the functional mode the worst is the
read path from ``u_input.link_valid`` through ``eco1_read_next[1]_g`` into
``u_regs.s_axil_rdata[1]``, +258.6 ps. The worst hold path through new
cells at FF is the shift path between two sideband copy flip-flops, +14.1 ps
after the stage padded it to the 13 ps margin. These come from the stage's
reports (build/sourwood_xse_1v1/reports/frame_err_side_setup.txt and
frame_err_side_hold.txt). The worst setup path of the block is unchanged
(``m_axis_tready`` into ``u_assembler.packets_held[1]``). The worst hold path
at FF, +13.0 ps, is a 1.0 scan path (``u_buffers.flag_rd_data[31]`` into
``u_input.packet_info_stream[1]``), 0.7 ps below the worst hold of 1.0.

5 Other checks
==============

DRC, LVS, equivalence, routing, crossings, clocks, power, IR drop, and the
testbench with coverage and mutants on the patched copy are in the sign-off
run. Coverage was 99.5% of lines and 99.1% of branches, and mutants 96.7%
(29 of 30) and 100% in control. The one survivor is the 1.0 survivor in
rtl/xse_aligner.sv, proved equivalent in runs/proof_aligner.rst. The uneven
workload figure moved from 13,593 to 13,609 coefficients a 1,000 cycles,
because the added register reads shift the random stimulus. The own checks
gave the lines below.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)
   compare_release: all 563 pins of build/sourwood_xse_1v1/views/sourwood_xse.lef
   equal those of build/sourwood_xse/views/sourwood_xse.lef
   check_layout: build/sourwood_xse_1v1/final.def holds to the plan: 16 macros,
   563 pins, 8 chains, supply straps on ['M1', 'M2', 'M8', 'M9']
   routed_figures: 71468 cells, 12040.893 um2 of cells, utilization 61.99% of
   52636.541 um2, SLVT 4.56%
   check_clocks: final_sinks_SS.txt: clk latency 208.5 to 253.7 ps, skew 45.3 ps
   scan_expect: 8 chains, lengths 2632, 2632, 2632, 2632, 2632, 2681, 2631, 377
   scan shift: all 8 chains passed over 5490 cycles
   proof-aligner: PASS

The four-state reset simulation, the unit benches and the mutant proof ran in
the patched copy and passed, and each planted fault of the routed checks, the
scan shift, the release comparisons and the proof failed as it must.

6 Failures on the way
=====================

The first layouts of the stage failed as follows, and each fix is part of
the stage.

- Gates named after their output nets clashed with those nets in the written
  netlist, where cells and nets share one name space. Gates now take the
  suffix ``_g``.
- A first placement put a sideband copy flip-flop on a leaf of a gated clock,
  which is off while beats are discarded (finding R20), and put five new
  sinks on one leaf, which cost that leaf's 1.0 hold paths 7 ps and took hold
  at FF to +10.0 ps. New flip-flops now take only leaves of the ungated
  ``clk`` tree, at most two on a leaf.
- Seven new loads on the synchronized ``axil_rst_n`` cost the reset's setup
  path into ``clk`` 15 ps. The new logic now takes the reset through a buffer
  of its own.
- The extracted layout showed three pins over the slew limit on the long
  sideband wires. The stage now buffers them before hold repair and checks
  slew and load again on the extracted wires.
- The own equivalence check could not pair the new registers by name and
  ended undecided after 247 s. The checked copy of the netlist now drops the
  ``eco1_`` prefix from register names.

The first try of r12, at commit 1b7c97c, failed. Its testbench patch lacked
the clear of ``FRAME_ERR`` ahead of the ``rst_n`` case of ``core_reset``, so
that run expected the sideband of its own violation while the register held
an earlier one (bench, mutants and gate-level runs failed on that run alone).
Its own checks in the patched copy inherited the 1.1 layout's make variables
and could not find the RTL for the reset simulation. Both were fixed before
the run above.

After r12, the planted fault of the congestion check was seen to fail on the
ECO layout only because that layout has no global-route DEF, which the fault
harness had counted as a pass. The harness now fails a check that crashes,
and reports the congestion fault as not run on an ECO layout, which is routed
incrementally without the flow's congestion gate.

7 Not run
=========

No chip-level flat timing was run. The antenna check is not applicable,
since the kit has no antenna rules. SRAM timing, power and IR drop rest on
the typical-only SRAM view and an assumed bump plan, so those figures are
estimates. The picture was looked at, not measured.
