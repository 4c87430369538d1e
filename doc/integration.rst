==============================================================================
Sourwood-XSE integration notes
==============================================================================

1 Block
=======

Sourwood-XSE is delivered as one hard block, ``sourwood_xse``, for the ASAP7
kit. The gateway places two of them. Each block is a 3:2 rectangle standing
upright, with the coefficient link on its west edge, the output stream on its
east edge and the register port on its north edge. The views listed below are
built by ``make views`` and ``make signoff`` from the repository.

.. table:: Hand-off views

   ===========================  =================================================
   View                         Contents
   ===========================  =================================================
   GDS                          the block's layout with the kit's cells and the
                                SRAM macros as references
   LEF                          the block's abstract, pins on M4 and M5, supply
                                on M9
   Liberty (SS, TT, FF)         one timing view per corner, each written in a
                                session of its own
   netlist                      the final Verilog netlist with scan stitched
   SPEF (SS, TT, FF)            extracted parasitics per corner
   SDC                          the block's constraints in both modes
   ===========================  =================================================

2 Clocks and resets
===================

``axil_clk`` must be ``clk`` divided by two, with rising edges aligned at the
block's pins. The two clocks are timed together, so the chip's clock unit must
balance them: the skew between ``clk`` and ``axil_clk`` at the block's pins
must stay within 20 ps, either way, at every corner. The block's timing allows
for exactly that skew on the paths between the register bank and the core
(Sourwood-XSE specification, section 6.1), and a larger skew is not covered.
The block contains no clock divider and no synchronizer between the two clocks.

Both resets are asynchronous and active low. Each passes through its own
two-stage synchronizer that samples the pin on its clock, for assertion as well
as release, so a reset must be held for at least three cycles of its clock with
the clock running, and the block's ready and valid outputs change only just
after a clock edge. Both resets together clear the stream's open flag without a
closing beat, so power-up must assert both together, and the RTP packetizer
must be reset whenever both are asserted.

3 Programming
=============

After reset, ``CTRL.enable`` is 0 and the block holds the first beat of the
first packet. A typical start-up writes the slot table (section 5.2 of the
specification), sets ``IRQ_ENABLE``, and then writes ``CTRL`` with
``enable`` set. Two 8K streams with one-line precincts take 24 slots, four
per line. Eight 4K streams can keep the state of only 16 of their 24 lines;
the others code without vertical prediction and count in ``NOSLOT_ERR``
when their band lines request it.

The register map and the access timing are those of the interface document
(Sourwood-XSE interface, section 4).

4 Rate
======

Four lanes take 16 coefficients a cycle. Two 8Kp60 4:4:4 streams need 13.27 a
cycle, and the testbench's sustained workload measures 13,690 coefficients a
thousand cycles at 7.9 coded bits a coefficient with dense signs. The rate
condition holds packet by packet: a packet whose coded size exceeds about 9.5
bits a coefficient stalls the link while it drains, even when the stream's
average is lower (Sourwood-XSE specification, section 8.2).

5 Power and IR drop
===================

The block's grid ends in VDD and VSS straps on M9 (vertical) over M8
(horizontal). The chip connects to the M9 straps from its bumps. The block's
static drop is signed off against feed points on the M9 straps at the bump
pitch stated in the sign-off configuration, with 3 mW for each SRAM macro.
The 3% limit of the specification is the block's whole budget; where the chip
adds its own drop above the block, the two must be shared out so that their
sum stays within the chip's limit.

6 Test
======

Full scan has eight chains. Chains 0 to 6 hold the ``clk`` registers and chain
7 the ``axil_clk`` registers. ``scan_en`` and ``test_mode`` are both 1 in scan
shift, which is timed at 10 ns on both clocks. ``test_mode`` bypasses both
reset synchronizers, so the resets act straight from their pins in test. The
kit's scan flip-flop has only an inverted output, so each chain inverts the
data of every stage it passes; the chain order is in the build's scan report.
