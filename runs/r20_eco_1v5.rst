==============================================================================
r20 Release 1.5 metal-only ECO
==============================================================================

1 Change
========

Release 1.5 adds an overflow flag in bit 31 of each of the five counters
(Sourwood-XSE interface, section 4.2) as a change of the 1.4 layout in the
metal layers alone. The 1.4 sources stay as they are, and eco/
counter_overflow.patch carries the RTL, model and testbench change, which
make applies to a copy. The copy is synthesized by the unchanged synthesis
step. The 1.4 layout is rebuilt by ``make`` from its own sources, and the ECO
stage (eco/counter_overflow.tcl) starts from its routed database.

The logic was derived from the patched synthesis against the 1.4 netlist by
eco/find_nets.py. It simulates both netlists on the same register values,
with the read address drawn among the counters' addresses in half of 2,048
columns, and takes each 1.4 net whose signature matches a part of the new
functions. Every counter's inverted read select, the carry of the four
saturating counters (their saturation condition) and each counter's clear
pulse or ``keep`` were found. ``PACKETS`` wraps, so its carry was built from
the carry into bit 15 and bit 15. The mapped gates equal the patched netlist
on every column, and the equivalence check proves the routed netlist equal to
the patched synthesis (section 4).

.. code-block:: text

   find_nets: FRAME_ERR    keep_n inverter; overflow_n inverter; select_n 1.4 net
   find_nets: NOSLOT_ERR   keep_n NAND2 of reset and inverse pulse; overflow_n inverter; select_n 1.4 net
   find_nets: RESET_LOST   keep_n NAND2 of reset and inverted pulse; overflow_n inverter; select_n 1.4 net
   find_nets: RESET_CLOSE  keep_n NAND2 of reset and inverse pulse; overflow_n inverter; select_n 1.4 net
   find_nets: PACKETS      keep_n NAND2 of reset and inverse pulse; overflow_n carry into bit 15
                           and bit 15, NOR2 and inverter; select_n 1.4 net
   find_nets: 5 SDFH and 23 gates (5 AOI22, 7 INV, 5 NAND2, 4 NOR2, 2 OAI22)

2 Spare cells
=============

Each gate took the free spare of its kind nearest to the mean of its sources
and the register it serves. The table below is the stage's own report
(runs/r20/counter_overflow_spares.txt, written by eco/counter_overflow.tcl,
has every pin and net). Distances are from that mean.

.. table:: Spare cells taken

   =====  ===========  ==============================  ==========
   Group  Cell         Function                        Distance
   =====  ===========  ==============================  ==========
   g054   ``sdfh_0``   ``FRAME_ERR`` flag              6.95 um
   g057   ``sdfh_0``   ``NOSLOT_ERR`` flag             25.35 um
   g061   ``sdfh_0``   ``RESET_LOST`` flag             27.98 um
   g060   ``sdfh_0``   ``RESET_CLOSE`` flag            36.93 um
   g073   ``sdfh_0``   ``PACKETS`` flag                35.23 um
   g054   ``inv_1``    ``FRAME_ERR`` inverted keep     0.74 um
   g054   ``inv_0``    ``FRAME_ERR`` inverted carry    4.13 um
   g054   ``aoi22_0``  ``FRAME_ERR`` next flag         1.07 um
   g054   ``nand2_1``  ``NOSLOT_ERR`` inverted keep    14.75 um
   g057   ``inv_0``    ``NOSLOT_ERR`` inverted carry   12.39 um
   g057   ``aoi22_0``  ``NOSLOT_ERR`` next flag        8.42 um
   g057   ``inv_1``    ``RESET_LOST`` inverted pulse   14.96 um
   g057   ``nand2_1``  ``RESET_LOST`` inverted keep    7.57 um
   g061   ``inv_0``    ``RESET_LOST`` inverted carry   9.38 um
   g061   ``aoi22_0``  ``RESET_LOST`` next flag        3.52 um
   g060   ``nand2_0``  ``RESET_CLOSE`` inverted keep   11.69 um
   g060   ``inv_0``    ``RESET_CLOSE`` inverted carry  19.87 um
   g060   ``aoi22_0``  ``RESET_CLOSE`` next flag       0.61 um
   g061   ``nand2_1``  ``PACKETS`` inverted keep       16.98 um
   g061   ``nor2_0``   ``PACKETS`` carry               15.26 um
   g073   ``inv_0``    ``PACKETS`` inverted carry      17.54 um
   g073   ``aoi22_0``  ``PACKETS`` next flag           9.50 um
   g054   ``oai22_0``  read, flags 0 and 1             12.15 um
   g057   ``oai22_0``  read, flags 2 and 3             17.55 um
   g061   ``nor2_1``   read, flag 4                    13.96 um
   g057   ``nor2_1``   read, flags 0 to 3              13.95 um
   g057   ``nor2_0``   read, flag 4 and 1.4 bit 31     8.58 um
   g057   ``nand2_0``  read data bit 31                5.00 um
   g057   ``buf_0``                                    hold delay, flags 0 to 3
   g055   ``buf_0``                                    hold delay, flags 0 to 3
   g061   ``buf_0``                                    hold delay, flag 4
   g078   ``buf_0``                                    hold delay, flag 4
   =====  ===========  ==============================  ==========

Of the 790 logic spare cells, 758 are left. Group ``spare_g057`` has none
left, and its low tie drives nothing. The 72 untouched groups reach every
site within 51.5 um (23.0 um with all 79). Each flag took the clock leaf and
scan enable of the nearest register on the ungated ``clk`` tree, and went
into scan chain 6 ahead of its nearest register there, so chain 6 is 2,643
long (2,638 in 1.4) and now inverts.

3 Steps
=======

The stage takes the spares and wires them, then routes the touched nets
globally, checks the new paths' timing there, pads hold where needed, routes
them in detail, extracts, and checks again. Each step's figures are below,
from the stage's report, with both corners loaded in one session.

.. code-block:: text

   setup slack of 1.4, SS                             41.9 ps
   hold slack of 1.4, FF                              15.0 ps
   logic spare cells taken                              28
   new logic setup slack, global routes, SS          105.8 ps
   new logic hold slack, global routes, FF           -17.3 ps
   hold buffers, global routes                           4
   new logic hold slack after padding, FF             17.4 ps
   new logic hold slack, first routes, FF             17.6 ps
   hold buffers, extracted wires                         0
   spare cells taken                                    32
   nets routed again                                    78
   setup slack of 1.5, SS                             41.9 ps
   hold slack of 1.5, FF                              15.0 ps
   route_overflow: 0 tracks over capacity (limit 0)

The one miss at global route was hold of a flag into read data bit 31, a
crossing from ``clk`` to ``axil_clk``. That register's clock arrives about 40
ps after the flags' at FF, and the flags reached it through three gates. Two
spare buffers each went after the gates that carry flags alone, ahead of the
OR with the 1.4 logic of bit 31, and the path went from -17.3 to +17.4 ps at
global route and +20.5 ps extracted. The session's whole-design figures
differ from sign-off's (+80.8 ps and +13.7 ps), because with both corners
loaded the port budgets' reference arrivals mix; sign-off times each corner
alone. The stage also reports each new path by its ends:

.. code-block:: text

   flag         path                                          setup SS ps   hold FF ps
   FRAME_ERR    spare_g054_sdfh_0/D                                 371.6         25.6
   FRAME_ERR    u_regs.frame_side_valid$_SDFFE_PP0P_/SI             962.8         17.6
   RESET_LOST   spare_g061_sdfh_0/D                                 119.8         29.9
   RESET_LOST   spare_g061_sdfh_0/SI                                936.8         20.4
   RESET_LOST   spare_g061_sdfh_0 to read data bit 31               740.3         20.5
   (runs/r20/counter_overflow_paths.txt has all twenty)

The stage counts 78 nets whose pins changed. The sign-off command's frozen
comparison counts 83 nets rerouted, which a comparison of the two DEF files'
routes confirms: the five others kept their pins and were moved by the
router. The estimate written before the ECO was 84 and its bar 168.

4 Sign-off
==========

Run r20 is ``make signoff SIGNOFF_FLAGS=--record`` at commit be95079, at 8
threads, in a build folder that held the 1.4 layout of run r18. The 1.4 stages
did not run again except synthesis, whose netlist came out the same: the kit
file had been rewritten with absolute paths by the patched copy's own checks,
which commit d99336e stops. Make then built the patched copy, its synthesis, the
ECO and the 1.5 views and GDS, and ran both sign-offs with every own check and
planted fault. Both passed; the 1.5 run wrote its figures to runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS sourwood_xse: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        11 of 11 items passed
   figures: cell_area_um2=11225 power_mw=111.8 setup_slack_ns=0.080951
            hold_slack_ns=0.013708 cells_added=0 cells_removed=0 cells_moved=0
            cells_resized=0 nets_rerouted=83
   SIGNOFF PASS sourwood_xse-1v5: 29 passed; not applicable: antenna,
            rebuilt, levels, faults, record

Every own check and planted fault of both layouts passed. For 1.5 they
include the equivalence of the routed netlist with the patched synthesis,
the GDS layer comparison and its planted fault (one cell moved by a
database unit fails on 15 base layers), the spare check with the taken cells
and a taken cell resized as its fault, and the shift through every chain at
its new length.

.. code-block:: text

   equivalence: proved equivalent (exit 0; verdict line in tools/excerpts/r20_equiv.txt)
   gds_layers: pass, 13 metal and via layers differ
   compare_release: all 563 pins of build/sourwood_xse_1v5/views/sourwood_xse.lef
                    equal those of releases/1v0_pins.txt
   check_spares: 32 cells taken from 7 groups; reach of the 72 groups left
   check_spares: worst 51.516 um at (161.055, 225.855) in ROW_828_7, group spare_g039
   check_clocks: SS: 1009 leaves, 43988 neighbouring pairs, largest skew 29.4 ps
   check_clocks: FF: SRAM lead 21.5 to 33.8 ps, axil_clk mean +20.0 ps against clk
   scan shift: chain 6  clk  length 2643  inverted  2771 of 2771 bits returned  passed
   scan shift: all 8 chains passed over 5414 cycles

``make drc-seeds`` ran the DRC check at seeds 1 to 9 on the same GDS (its
SHA-256 begins e2bce448), and each passed (runs/r20/drc_seeds.txt). Copies
of the stage's reports, the path excerpts and the sign-off lines are in
runs/r20/.

5 Worst paths
=============

``make paths`` was run on the 1.4 layout and on this one, at SS and FF in
both modes, each corner and mode in a session of its own. The worst setup
path is the same in both, 0.4 ps apart, and the worst hold path differs by
0.1 ps. The register outputs' interface paths did not change; the reference
pin of the port budgets moved with the new sinks, by up to 5 ps on port paths.

.. code-block:: text

   1.4  SS setup  +78.0  m_axis_tready -> u_assembler.u_stream_out.count[2]
   1.5  SS setup  +77.6  m_axis_tready -> u_assembler.u_stream_out.count[2]
   1.4  FF hold   +14.9  coef_data[244] -> u_input.link_data[244]
   1.5  FF hold   +15.0  coef_data[244] -> u_input.link_data[244]
   1.4  FF hold   +36.2  stream outputs, m_axis_tdata[121]
   1.5  FF hold   +30.8  stream outputs, m_axis_tdata[121]

The path reports time the SDC in the flow's own sessions; the sign-off
figures (+80.8 and +81.0 ps, +13.7 ps) come from the sign-off command's
extraction and are the ones judged.

6 Before and after
==================

The table sets 1.5 against the 1.4 layout that it starts from (run r18, and
the same layout rebuilt here). Figures that rest on the SRAM view are
estimates.

.. table:: Release 1.4 and release 1.5

   ======================================  ===============  ===============
   Figure                                  1.4 (r18, r20)   1.5 (r20)
   ======================================  ===============  ===============
   Setup at SS (ps)                        +80.8            +81.0
   Hold at FF, func and shift (ps)         +13.7            +13.7
   Least hold of a new path at FF (ps)     -                +17.6
   Hold buffers                            1,687            1,687, and 4
                                                            spare buffers
   Cells, cell area (um2)                  60,799, 11,225   60,799, 11,225
   Logic spare cells free                  790              758
   Nets routed again                       -                83
   Wire length (um)                        616,189          617,144
   Vias                                    718,740          719,124
   Global-route overflow (tracks)          0                0
   ``clk`` sinks                           18,490           18,495
   Neighbouring-leaf skew at SS (ps)       29.4             29.4
   SRAM lead, SS / FF (ps)                 36.9-48.6 /      36.9-48.6 /
                                           21.6-33.8        21.5-33.8
   ``axil_clk`` mean against ``clk`` (ps)  +34.8            +34.8
   Power at the workload (mW)              111.79           111.80
   Static IR drop, VDD                     2.61%            2.61%
   Scan chain 6 length                     2,638            2,643
   DRC, LVS                                clean            clean, DRC at
                                                            seeds 1 to 9
   GDS layers changed                      -                M1 to M7, V1 to
                                                            V6
   ======================================  ===============  ===============


7 Picture
=========

runs/eco_spares.png shows the region of the change with the other wires
hidden: the 32 spare cells taken are marked, and the new nets drawn. The
flags stand beside the register bank's counters, the read gates between
them and the read data register, and the two far buffers to the north and
east.

8 Not checked
=============

- In the sign-off bench only ``RESET_LOST`` and ``NOSLOT_ERR`` are brought
  over 0xFFFF from the ports; the other three need from 131,000 to some
  1.8 million cycles each, beyond the bench's time. Four long runs of the
  same testbench (``make flags-long``), added to the patch after this run, take
  all five over from the ports; run record r21 gives their result.
- In a plain timer session of the shift mode, the case on ``scan_en`` turns
  off the clock gates' arcs, so gated registers, and the ``RESET_LOST``
  flag's scan input among them, are not timed there (design review R68, as in
  1.4). The sign-off command's shift timing passed.
- The ECO stage's whole-design figures mix the two corners' port budgets and
  are not sign-off figures.
- The SRAM macros have a typical view only, so power, drop and the SRAM
  paths are estimates.
- The DRC check samples 116 of the 580 10-um windows a run; r20 and seeds 1
  to 9 each passed their sample, and the union was not counted.
