==============================================================================
Sourwood-XSE integration notes
==============================================================================

1 Block
=======

Sourwood-XSE is delivered as one hard block, ``sourwood_xse``, for the ASAP7
kit. The gateway places two of them. Each block is a 3:2 rectangle standing
upright, 191.59 x 285.39 um, with the coefficient link on its west edge, the
output stream on its east edge and the register port on its north edge. The
hand-off folder is built by ``make handoff`` from the signed-off layout and
holds the files listed below, with a manifest of their sizes and checksums.

.. table:: Hand-off files

   ===========================  =================================================
   File                         Contents
   ===========================  =================================================
   GDS                          the block's layout with the kit's cells and the
                                SRAM macros as references
   LEF                          the block's abstract, pins on M4 and M5, supply
                                on M9
   Liberty (SS, TT, FF)         one timing view per corner, each written in a
                                session of its own and from constraints without
                                driving cells
   netlist                      the final Verilog netlist with scan stitched
   SPEF (SS, TT, FF)            extracted parasitics per corner
   SDC (func, shift at 1ghz     the block's constraints, one file for each
   and 900mhz)                  mode and speed grade, with every value and
                                the clock periods written out and the port
                                budgets counted from a named register clock
                                pin
   memory map                   the Sourwood-XSE interface document
   measurements                 the Sourwood-XSE measurements document
   manifest                     every file's size, SHA-256, commit and run
   ===========================  =================================================

Release 1.2 is a new layout of the block with the ports, pins and outline of
release 1.0. Its LEF holds the 563 pins of the 1.0 abstract, and every
``make signoff`` checks them against the 1.0 pin table. The ``FRAME_ERR_SIDE``
register (0x034) is part of the design. The layout carries spare cells for
later changes in the metal layers (section 10). Release 1.3 hands off the
same layout, views and timing as release 1.2. Only its testbench and its
documents changed, and the interface document now states the count of
``NOSLOT_ERR`` for a packet lost to ``rst_n``. Release 1.4 is a new layout of
the same RTL with the same pins and outline, with clock gates that synthesis
infers for registers of shared enables (Sourwood-XSE specification, section
6.4). Release 1.5 is a change of the 1.4 layout in the metal layers alone,
which adds an overflow flag to each counter (section 6).

Release 2.0 is a new layout of the 1.5 function, with the same pins,
outline, macros, modes and port budgets, and the registers of release 1.5.
The one layout and GDS are signed off in two speed grades: ``clk`` at 1 GHz
with ``axil_clk`` at 500 MHz, and ``clk`` at 900 MHz with ``axil_clk`` at
450 MHz. The LEF, the Liberty views, the netlist and the SPEF serve both
grades, and the hand-off has one SDC for each mode and grade. Against
release 1.5 the spare cells are new and all unused, and the counter flags
are ordinary flip-flops in the scan chains.

Release 2.1 mends two faults of the 2.0 RTL and is laid out again, with the
same pins, outline, macros, modes, port budgets and flow. A packet during
which a slot-table write takes effect no longer primes its entry, and
``RESET_LOST`` counts every packet lost to one ``rst_n``, of which there
can be four (Sourwood-XSE specification, sections 5.2 and 6.2).
The views, timing and spare cells given below are those of release 2.1
(run record r24). Its clock trees are shorter than those of 2.0, which
moves the interface timing of the views (section 4).

The withdrawn ``fakeram7_256x256`` appears in none of these files. The flow
removes it from the macro set before synthesis, an own check fails any
netlist, DEF or GDS of the flow that names it, and ``make handoff`` runs the
same check on every file of the folder.

2 Pins
======

Signal pins are on the die's edges, on M4 on the west and east edges and on
M5 on the north edge. The supply reaches the block only through the M9 straps.

.. table:: Pins by side

   =====  =====  ==============================================================
   Side   Layer  Pins
   =====  =====  ==============================================================
   West   M4     ``clk``, ``rst_n``, ``coef_valid``, ``coef_ready``,
                 ``coef_data[255:0]``, ``coef_side[23:0]``, ``scan_en``,
                 ``test_mode``, ``scan_in[7:0]``
   East   M4     ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[127:0]``,
                 ``m_axis_tkeep[15:0]``, ``m_axis_tlast``,
                 ``m_axis_tdest[2:0]``, ``scan_out[7:0]``
   North  M5     ``axil_clk``, ``axil_rst_n``, the AXI4-Lite port
                 (``s_axil_*``, 12-bit addresses, 32-bit data), ``irq``
   =====  =====  ==============================================================

3 Clocks and resets
===================

``axil_clk`` must be ``clk`` divided by two, with rising edges aligned at the
block's pins, in either grade (1 GHz and 500 MHz, or 900 MHz and 450 MHz). The two clocks are timed together, so the chip's clock unit must
balance them: the skew between ``clk`` and ``axil_clk`` at the block's pins
must stay within 20 ps, either way, at every corner. The block's timing allows
for exactly that skew on the paths between the register bank and the core
(Sourwood-XSE specification, section 6.1), and a larger skew is not covered.
The block contains no clock divider and no synchronizer between the two clocks.

The block's own trees are built for hold (specification, section 6.4). The
SRAM clock pins are reached 40 ps ahead of the registers at SS, and the
``axil_clk`` tree is delayed at its root until its mean arrival matches that of
``clk``. Both offsets lie inside the block, so the chip balances the two clocks
at the block's pins only, as above. The insertion delays of release 2.1, from
each clock pin to the register and SRAM clock pins, are given below. The
chip's tree must allow for them when it balances the block against its
neighbours. They do not depend on the grade.

.. table:: Clock insertion of release 2.1 (ps)

   ======  =====================  =================  ===============  =======================
   Corner  ``clk``, most (sinks)  ``clk`` registers  SRAM lead        ``axil_clk`` against
                                  mean                                ``clk``
   ======  =====================  =================  ===============  =======================
   SS      274.3                  260.7              34.5 to 47.3     +18.9
   TT      207.0                  195.9              26.1 to 35.3     +18.9
   FF      171.6                  161.4              20.1 to 28.8     +18.0
   ======  =====================  =================  ===============  =======================

Both resets are asynchronous and active low. Each passes through its own
two-stage synchronizer that samples the pin on its clock, for assertion as well
as release, so a reset must be held for at least three cycles of its clock with
the clock running, and the block's ready and valid outputs change only just
after a clock edge. Both resets together clear the stream's open flag without a
closing beat, so power-up must assert both together, and the RTP packetizer
must be reset whenever both are asserted. ``rst_n`` alone ends the packets in
progress; ``RESET_LOST`` counts exactly those of which a beat was accepted and
which were neither sent whole nor aborted (specification, section 6.2).

4 Interface timing
==================

The port budgets of the specification (section 6.1) are constraints of the
block. The table below gives what the Liberty views require at the pins and
deliver from them, relative to the clock at the block's clock pin, at a 20 ps
clock and data slew and a 5 fF load. A setup or hold figure is the largest
over the interface's pins; the output figures are the fastest and slowest
clock-to-output delay. The figures include the block's own insertion delay,
so the hold requirement at the inputs is large. Data at an input must stay
stable for that long after the edge reaches the block's clock pin, and a chip
whose tree reaches the block early must pad its inputs. The figures are those
of the release 2.1 views (run record r24), which serve both grades.

.. table:: Interface timing of the views (ps)

   ==================  ======  ========  ========  ==========  ==========
   Interface           Corner  Setup     Hold      Output min  Output max
   ==================  ======  ========  ========  ==========  ==========
   link inputs         SS      252.2     144.3     -           -
   link inputs         FF      96.5      100.6     -           -
   coef_ready          SS      -         -         428.7       547.4
   coef_ready          FF      -         -         255.9       323.2
   stream outputs      SS      -         -         329.7       433.9
   stream outputs      FF      -         -         197.4       267.5
   m_axis_tready       SS      75.0      150.4     -           -
   m_axis_tready       FF      23.9      101.9     -           -
   register inputs     SS      -27.9     185.0     -           -
   register inputs     FF      -49.1     129.1     -           -
   register outputs    SS      -         -         386.4       537.6
   register outputs    FF      -         -         231.0       300.2
   irq                 SS      -         -         367.9       385.5
   irq                 FF      -         -         224.7       234.4
   ==================  ======  ========  ========  ==========  ==========

The views are the same at both grades, and the grade sets only the period
against which the chip times its side of each interface. The table below
gives the time that the block leaves to the chip at SS in each grade: the
period less the setup that an input asks at the pin, or less the latest
clock-to-output of an output.

.. table:: Time left to the chip at SS (ps)

   ==================  ==========  ==========
   Interface           1 GHz       900 MHz
   ==================  ==========  ==========
   link inputs         747.8       858.8
   ``coef_ready``      452.6       563.6
   stream outputs      566.1       677.1
   ``m_axis_tready``   925.0       1,036.0
   register inputs     2,027.9     2,249.9
   register outputs    1,462.4     1,684.4
   ``irq``             1,614.5     1,836.5
   ==================  ==========  ==========

Against the 2.0 views, the 2.1 views ask for 166 ps more setup at the link
inputs and deliver the stream outputs up to 120 ps earlier at SS. The 2.1
trees are shorter (mean ``clk`` register arrival at SS 261 ps against
343 ps, 952 leaves against 1,539), and two hold buffers stand ahead of the
link's ready register (``coef_side`` to ``coef_ready``). The link inputs
meet their budget at 1 GHz: data 450 ps after the registers' mean clock
arrival of 261 ps is taken with 36 ps to spare at SS. A chip
that balances its tree to the block's clock pins must pad the AXI4-Lite
and link inputs for the hold figures above.

The Liberty views model the functional mode, in which ``scan_en`` and
``test_mode`` are held at 0 and have no arcs. Scan shift at the chip is timed
on the netlist and SPEF with the shift SDC.

The block's own timing against its budgets is met in both modes at every
corner and at both grades (run record r24), with a worst setup slack at SS of
+34.8 ps at 1 GHz and +145.8 ps at 900 MHz, and a worst hold slack of +15.2 ps
at FF in both modes.

5 Hold margin for flat timing
=============================

A chip's flat timing reads hold inside an ASAP7 block 4 to 6 ps worse than the
block alone. The flow therefore repairs hold on the routed block to 17 ps at
FF on its own extraction: 13 ps for sign-off and 4 ps for what sign-off
reads below the flow on pairs launched behind a clock gate. The block signs
off with +15.2 ps at FF in both modes (run record r24), which does not
depend on the grade. After the 4 to 6 ps that flat timing takes, 9 to 11 ps
are left for the chip's own clock uncertainty.

6 Programming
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

``FRAME_ERR_SIDE`` (0x034) tells software which stream, component and line
raised the first framing error since ``FRAME_ERR`` was last cleared. Bit 31 is
set with the first count, and bits 23:0 hold that beat's sideband. An error
handler reads ``FRAME_ERR`` and ``FRAME_ERR_SIDE`` and then clears
``FRAME_ERR`` by a write, which clears both. Software written for release 1.0
runs unchanged, except that 0x034, which was unmapped in that release, answers
OKAY.

From release 1.5, bit 31 of each counter (0x020 to 0x030) is an overflow
flag. It is set when an increment does not fit in 16 bits, so that software
can tell a saturated error counter from one that holds exactly 0xFFFF, and
see that ``PACKETS`` wrapped between two reads. The flag is read with its
count in one word and cleared with the counter by a write. Bits 30:16 still
read 0, and ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq`` do not change.
Software that masks the counters to 16 bits runs unchanged. The interface
document (section 4.2) gives the exact rules.

From release 2.1, one ``rst_n`` can add 4 to ``RESET_LOST``. A slot-table
write that takes effect while a packet is taken keeps that packet from
priming its entry, so the entry's next packet is coded without prediction
and the one after it is predicted again (interface section 4.3).

7 Rate
======

Four lanes take 16 coefficients a cycle. Two 8Kp60 4:4:4 streams need 13.27 a
cycle. The testbench's sustained workload measures 15,848 coefficients a
thousand cycles at 7.8 coded bits a coefficient with dense signs, and an
uneven mix of 11.9, 5.8 and 5.8 bits a coefficient 13,609. The rate condition
holds packet by packet: a packet whose coded size exceeds about 9.5 bits a
coefficient stalls the link while it drains, even when the stream's average is
lower (Sourwood-XSE specification, section 8.2). A luma-heavy load of about
13.5 bits a coefficient for luma and 4.5 for chroma measures 12,929, which
misses the 13,271 that two 8Kp60 streams need, although its average is under
8 bits. The figures and the fixed
paths are listed in the Sourwood-XSE measurements document.

8 Power and IR drop
===================

The block's power at the sustained workload at TT is 118.5 mW at 1 GHz and
111.6 mW at 900 MHz (run record r24), within the release's goals of 121.0
and 113.3 mW. The 16 SRAM macros take 93.3 mW of it at 1 GHz: what their
typical views give, plus 3 mW added for each macro, the figure of the
specification (section 10). The macros have a typical timing and power view only, so these
figures are estimates.

The block's grid ends in VDD and VSS straps on M9 (vertical) over M8
(horizontal). The chip connects to the M9 straps from its bumps. The drop
analysis assumes VDD and VSS bumps each at a 50 um pitch, VSS offset by half a
pitch in both directions, on 16 um pads centred on the die, each bump feeding
the M9 straps of its net across its pad (specification, section 10). The
requirements give no bump plan, so chip integration must confirm it; a coarser
plan needs the drop checked again. With it, the worst static drop at 1 GHz is 2.73%, against 3% per rail
(run record r24, estimates on the typical-only SRAM model). The 3% limit of the specification is
the block's whole budget; where the chip adds its own drop above the block, the
two must be shared out so that their sum stays within the chip's limit.

9 Test
======

Full scan has eight chains, listed below. ``scan_en`` and ``test_mode`` are
both 1 in scan shift, which is timed at 100 MHz on both clocks. The kit's scan
flip-flop has only an inverted output, so the data inverts at every stage, and
a chain of odd length delivers its scan-in pattern inverted. The stitch order
is in the build's scan record (``reports/scan_chains_tree.json``), written when
the chains are ordered along the clock tree. ``scan_en``
opens every clock gate while it is 1. ``test_mode`` bypasses both reset
synchronizers, so the resets act straight from their pins in test; it must be
0 in functional use.

.. table:: Scan chains

   =====  ==============  ===============  =========  ========  ==========
   Chain  Scan in         Scan out         Clock      Length    Output
   =====  ==============  ===============  =========  ========  ==========
   0-5    ``scan_in[i]``  ``scan_out[i]``  clk        2,640     as shifted
   6      ``scan_in[6]``  ``scan_out[6]``  clk        2,638     as shifted
   7      ``scan_in[7]``  ``scan_out[7]``  axil_clk   377       inverted
   =====  ==============  ===============  =========  ========  ==========

Scan reaches every flip-flop of the design and no more, the five counter
flags among them (18,855 scan flip-flops in release 2.1). The spare
flip-flops of section 10 are outside the chains. The SRAM arrays are not tested
by scan, and the block has no memory self-test; the SRAMs' address, data and
control inputs are observed only through functional patterns. The reset
synchronizers' first stages are outside the chains.

10 Spare cells
==============

The layout holds 79 groups of spare cells, so that a logic change after
tape-out can be made in the metal layers alone. The groups are spread so that
every standard-cell site lies within 25 um (Manhattan) of one, and
``make signoff`` checks that reach from the spare report. Each group contains
the LVT cells listed below, with tie cells of its own. Every input is tied off
and every output is left open. The cells are marked dont_touch, so that no
stage of the flow removes or resizes them.

.. table:: Cells of one spare group

   ==========  =====  ===========  ==============================
   Cell        Count  Inputs tied  Instance names
   ==========  =====  ===========  ==============================
   SDFHx1      1      low          ``spare_gNNN_sdfh_0``
   NAND2x1     2      high         ``spare_gNNN_nand2_0``, ``_1``
   NOR2x1      2      low          ``spare_gNNN_nor2_0``, ``_1``
   INVx1       2      low          ``spare_gNNN_inv_0``, ``_1``
   BUFx2       1      low          ``spare_gNNN_buf_0``
   AOI22x1     1      low          ``spare_gNNN_aoi22_0``
   OAI22x1     1      high         ``spare_gNNN_oai22_0``
   TIELOx1     1      -            ``spare_gNNN_tielo``
   TIEHIx1     1      -            ``spare_gNNN_tiehi``
   ==========  =====  ===========  ==============================

The groups are numbered ``spare_g000`` to ``spare_g078``. The spare report of
the build (``reports/spares.txt``, and ``reports/spares.json`` with every
cell) gives each group's place and cells.

A change in the metal layers uses the spares as follows:

1. The nearest group to the logic being changed is taken from the spare
   report.
2. Each input of a spare cell that the change needs is disconnected from its
   tie cell and connected to its signal, and the cell's output is connected
   to the net that it drives. The dont_touch mark must be cleared on those
   cells first, because a marked instance takes no new connection in the
   layout database.
3. A spare flip-flop takes its clock from a nearby leaf net of the ``clk``
   tree. Its scan input is either joined into a chain, with its scan enable
   on ``scan_en``, or left tied low, which leaves the flip-flop outside scan.
4. The changed nets are routed again with the placement and the base layers
   fixed, and the block is signed off again.

Release 1.5 took 32 cells from seven groups of the 1.4 layout for the
counter flags, by the steps above (Sourwood-XSE specification, section
12.1), and changed the masks M1 to M7 and V1 to V6 only. Releases 2.0 and
2.1 are new layouts, so their 79 groups stand at new places, every group is
whole, and in release 2.1 every site lies within 22.8 um of a group.

11 Not checked
==============

The items below were not checked, and the figures that rest on them are
estimates.

- The kit's technology LEF has no antenna rules, so the antenna check finds
  nothing by construction and shows only that the rules are absent.
- The SRAM macros have a typical view only. Their timing at SS and FF is the
  typical view with a wider derate (10%), and their power is the specification's
  3 mW a macro.
- The static drop rests on the assumed bump plan of section 8.
- The block's timing views are not checked against flat timing of the chip,
  which does not exist here. Section 5 gives the margin left for it.
- The steps of section 10 were tried once, by release 1.5 on the 1.4 layout,
  near the register bank. The groups of releases 2.0 and 2.1 have not been
  used.
