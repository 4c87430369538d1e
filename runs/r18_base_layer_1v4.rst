==============================================================================
r18 Release 1.4 base layer
==============================================================================

1 Change
========

Release 1.4 is a new layout of the same block, with the ports, the 563 pins of
the 1.0 abstract, the outline, the macros, the modes and the locked limits of
release 1.3, and the 1.3 testbench and model locked. The RTL is that of 1.3.
The layout changes rest on the measurements of sections 2 and 3:

- Synthesis turns register enables shared by eight bits or more into clock
  gates of the RTL's own gate cell (155 gates over 2,070 bits), and the scan
  swap joins their test enables to ``scan_en`` (specification section 6.4).
- Each data pair's 256 capture registers are held in the pair's channel by a
  placement region. A soft blockage keeps the band's first 6 um above the
  two inner macros free for the read select, and the next 6 um are filled to
  60% at most during global placement (specification section 9).
- Global routing keeps 25% of the tracks of M2 and M3, which carry the access
  to the cells' M1 pins, and 15% of M4 to M7, which hold no cell pins.
- Spare cells inside a capture region join the region, and neighbouring
  ``clk`` leaves more than 30 ps apart at SS are evened out with a delay
  buffer after the tree is built (section 4).

The survey scripts are scripts/power_groups.py, scripts/clock_survey.py,
scripts/overflow_survey.py and scripts/read_path_map.py. Their outputs for
releases 1.1, 1.3 and 1.4 are in runs/r18/.

2 Power
=======

The sign-off power check was run on the 1.2/1.3 layout (commit f0c40d5) and
on the 1.1 layout rebuilt from commit 96eee2a by ``make release-build
RELEASE=1.1``. The command's figures are given below, with those of this run.
All rest on the typical-only SRAM view and are estimates.

.. table:: Sign-off power figures at the workload (mW)

   =============  ======  ======  ======
   Figure         1.1     1.3     1.4
   =============  ======  ======  ======
   Total          113.21  113.77  111.79
   Internal       54.45   54.82   53.23
   Switching      8.59    8.82    8.42
   Leakage        2.16    2.14    2.14
   Clock          5.40    6.38    6.16
   Sequential     12.88   13.04   11.30
   Combinational  5.74    5.17    5.36
   Macro          89.19   89.18   88.96
   =============  ======  ======  ======

The per-instance table of each run, summed by group, gives the table below.
Clock buffers are the cells that drive a clock net. The SRAMs' Liberty part
is almost all the clock pin's internal energy, 1.345 pJ a transition with no
condition on ``ce_in`` (38.8 mW for the 16 views), beside 48 mW that the
limits fix at 3 mW a macro.

.. table:: Power by group (mW)

   ==================  ======  ======  ======  ==========================
   Group               1.1     1.3     1.4     Cells in 1.1 / 1.3 / 1.4
   ==================  ======  ======  ======  ==========================
   SRAM, Liberty part  41.19   41.18   40.96   16
   SRAM, fixed         48.00   48.00   48.00   16
   Clock buffers       5.12    5.94    5.44    1,003 / 981 / 1,016
   Clock gates         0.29    0.44    0.72    235 / 235 / 390
   Flip-flops          12.88   13.04   11.31   18,804 / 18,853 / 18,853
   Hold buffers        0.67    0.14    0.20    11,209 / 1,264 / 1,687
   Spare cells         0.00    0.00    0.00    0 / 948 / 948
   Rest                5.07    5.03    5.16
   ==================  ======  ======  ======  ==========================

From 1.1 to 1.2 the clock buffers grew by 0.83 mW, the clock gates by
0.15 mW and the flip-flops by 0.16 mW, while the hold buffers fell by
0.53 mW. The growth lies in the ``clk`` tree above the gates. Its buffers
took 3.04 mW in 1.1 and 3.86 mW in 1.2, with 221 and 438 buffers, 190 and
387 leaves and 8.7 and 10.7 mm of wire. The gated trees, which switch only
while enabled, lost buffers (the sign FIFO's from 459 to 181). The tree of
1.2 builds the SRAM lead and the input registers' lead as skew. The SRAM
clock pins lie about 120 um from the nearest registers, so every register
branch waits for them, and each leaf drove 12 sinks against 25 in 1.1. The
clock gates' 0.15 mW follows their clock pins, which hang on those longer
branches.

The knot in the clock-tree picture of 1.2 (x 100 to 150 um, y 115 to
145 um) is the sign FIFO. Its 46 rows of four 32-bit words each have a clock
gate, and the placer groups the FIFO by bit, so that each word's 32
registers spread over about 30 x 30 um. Each of the 184 gated trees then
spans the FIFO, with its own root buffer and two to four leaves, balanced
against the mean arrival of the ``clk`` registers. In 1.2 the FIFO's trees
had 181 buffers (40 of them BUFx16f) and 17.9 mm of clock wire, more than the
whole ``clk`` tree above the gates, but their buffers took 0.02 mW, since a
word is clocked only when it is written. Their 185 gates' clock pins on the
``clk`` tree take about 0.3 mW. The count moves with each placement: the
first 1.4 layout of section 4 gave 750 buffers, and the released one 250
(28 BUFx16f) with 18.6 mm of wire for 0.02 mW. The plan asks for each gated
branch to start inside its own cluster, which a word spread over the FIFO
cannot give. Placing each word's registers together would lengthen the
FIFO's read select by bit, so the trees were left as the tree builder makes
them (section 8).

Of the levers, the flip-flops were the largest group of the logic, 13.0 mW
of 24.6 mW. The 4,017 flip-flops with an enable took 4.36 mW, clocked at
every edge behind a feedback multiplexer (``queue_data`` 0.78 mW, ``flags``
0.56 mW, ``head_coef`` 0.38 mW, ``link_data`` 0.36 mW, ``collect`` 0.26 mW
and others). Gating those of shared enables was estimated at 1.2 to 1.5 mW,
the half of their clock energy that their enables leave idle, less the new
gates. In the workload, 50.3% of the flip-flops' clock edges were held back
by gates in 1.1 and 50.2% in 1.3, and 58.9% in
1.4. The first layout with the gates read 112.53 mW, and the released one
reads 111.79 mW: the flip-flops fell by 1.74 mW and the gates rose by
0.28 mW. The ``clk`` tree above the gates, which still builds the leads as
skew, took 3.38 mW (414 buffers, 9.0 mm of wire, 41 of the buffers from the
leaf evening-out of section 4).

Gating the SRAMs' clocks while a macro is idle (``ce_in`` is high 1 to 42%
of the cycles, 16% on average) would save up to about 32 mW by the view,
which charges the clock pin on every edge. That saving rests on the view
alone, needs an RTL change and a clock plan with gated SRAM clock pins, and
was not made.

3 Global routing
================

Global routing of the 1.2 layout ended 64 tracks over the adjusted capacity
on 57 gcells. The router's table gives 59 on M6, 3 on M4 and 1 each on M2 and
M3. Of the 386 nets in those gcells, 207 run from a capture register to the
read select, 125 between gates of the select, and 34 from an SRAM read port
to a capture register (runs/r18/overflow_1v3.txt). The overflowing M6 gcells
lie on the pin edges of the inner data macros (x 78.1 and 112.9 um, y 57 to
85 um), where M6 has 3 to 4 tracks after the adjustment against 6 or 7
elsewhere. The capture registers of the outer pairs stood up to 70 um from
their macros, next to the select above the inner pairs (``h0_b0`` at x 69 to
116 um, ``h1_b1`` at x 114 to 136 um), and the select's gates stood partly in
the inner channels, so that each output bit's chain crossed both inner
macros. runs/r18/read_paths_1v3.png shows each pair's read data over the
congestion map, the outer pairs' sideways over the inner macros;
runs/r18/read_paths_1v4.png shows the same for this run, each pair's read
data going up its own channel.

.. table:: Attempts on the overflow, judged at global route

   ===============================================  =========  ===============
   Attempt                                          Overflow   Setup at global
                                                    (tracks)   route (ps)
   ===============================================  =========  ===============
   1.2 layout                                       64         +50.8
   Capture registers in their channels              47         +47.8
   and the soft blockage over the inner rows        0 to 1     +59.7 to +60.9
   the same with the gated netlist                  15         +60.4
   and 15% kept on M4 to M7                         5 and 6    +65.3 and +81.6
   and the next rows filled to 60% at most (this    0          +74.1
   run)
   ===============================================  =========  ===============

With the 1.3 netlist the regions and the blockage cleared the overflow. With
the gated netlist placed anew, 15 tracks were left, one each, in the band
rows just above the blockage and at two spots elsewhere, and the lower
reserve on M4 to M7 left 6 of them, in the rows just above the blockage,
where the select now packed. Filling the next 6 um of rows to 60% at most
spread it, and global routing ends with no gcell over capacity.

4 Runs
======

The first sign-off of the layout (commit 7b9e654, before the second step of
the flow) passed every check of the sign-off command with every goal met,
with 112.89 mW, but missed two own targets. One site of the west inner
channel lay 31.4 um from its nearest spare group, because legal placement
moved group ``spare_g028`` out of the capture region, and global routing
ended 6 tracks over. With the spare cells joined to the region, the group
stayed, but that layout missed the specification's neighbouring-leaf bar by
0.1 ps: an input register's leaf, built 31 ps ahead against a plan of 20,
met a gated leaf of the sign packer 45.1 ps later. The leaf evening-out put
19 buffers in there and left 32.6 ps. This run's layout adds the 60% fill of
the rows above the blockage to those changes; its evening-out put 41 buffers
in.

Run r18 is ``make signoff SIGNOFF_FLAGS=--record`` with the flow of commit
b7a9424, from synthesis on, at 8 threads. The clean-up of stale congestion
reports in that commit came after the run and changes no result. The
sign-off passed every check, with every goal met.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        6 of 6 items passed
   figures: cell_area_um2=11225 wire_length_um=6.1619e+05 power_mw=111.79
            setup_slack_ns=0.080761 hold_slack_ns=0.013726
   SIGNOFF PASS sourwood_xse: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

Every own check and planted fault passed: the shift through all eight
chains, the clock plan's bars at SS and FF, the spare groups (worst site
23.0 um), 1,687 hold buffers against 2,800, the 563 pins against the 1.0
table, the power sources, the reset and unit benches and the aligner proof.

.. code-block:: text

   route_overflow: 0 tracks over capacity (limit 0)
   cts: 41 leaf delay buffers, 0 pairs of leaves still over 30 ps
   check_clocks: SS: 1009 leaves, 43988 neighbouring pairs, largest skew 29.4 ps
   check_clocks: SS: SRAM lead 36.9 to 48.6 ps, axil_clk mean +34.8 ps against clk
   check_clocks: FF: SRAM lead 21.6 to 33.8 ps, axil_clk mean +20.0 ps against clk
   check_spares: worst 23.004 um at (67.365, 83.025) in ROW_299_4, group spare_g032
   routed_figures: 60799 cells, 11224.748 um2 of cells, utilization 60.44%,
                   SLVT 4.08%, 1687 hold buffers (134.063 um2)

5 Before and after
==================

The table sets this run against releases 1.1 (r12, r13, and the rebuild of
section 2) and 1.2 (r14). Figures that rest on the SRAM view are estimates.

.. table:: Releases 1.1, 1.2 and 1.4

   ======================================  ==============  ==============  ==============
   Figure                                  1.1             1.2             1.4 (r18)
   ======================================  ==============  ==============  ==============
   Power at the workload (mW)              113.2           113.8           111.8
   Clock buffers, all trees                1,003           981             1,016
   Clock wire, ``clk`` above gates (mm)    8.7             10.7            9.0
   Clock gates                             235             235             390
   Hold buffers in the final layout        11,215          1,264           1,687
   Overflow (tracks)                       49              64              0
   Setup at SS (ps)                        +71.6           +74.1           +80.8
   Hold at FF, func and shift (ps)         +13.0           +13.5           +13.7
   ``clk`` insertion at SS (ps)            254             298             295
   ``clk`` sink spread at SS (ps)          45.3            64.2            67.0
   Neighbouring-leaf skew at SS (ps)       not recorded    39              29.4
   SRAM lead, SS / FF (ps)                 none            38-49 / 20-30   37-49 / 22-34
   ``axil_clk`` mean against ``clk`` (ps)  not recorded    +22             +35
   Cell area (um2)                         12,041          11,376          11,225
   Wire length (um)                        607,667         610,065         616,189
   Static IR drop, VDD / VSS               not recorded    2.61% / 1.90%   2.61% / 1.90%
   Spare-cell reach (um)                   none            22.2            23.0
   ======================================  ==============  ==============  ==============

The worst paths of 1.2 were worked on a candidate of this layout by the
review of section 7 (design review R49 and R50); ``make paths`` was not run
on this run's layout, whose worst slacks are those of the sign-off figures.

.. code-block:: text

   1.2  SS setup  +74.1  m_axis_tready -> u_assembler.packets_held[0]
   1.2  FF hold   +13.5  u_buffers.flags[1][114] -> u_buffers.flag_rd_data[114]
   1.4  SS setup  +80.8  (sign-off figure, functional mode)
   1.4  FF hold   +13.7  (sign-off figure, both modes)

6 Pictures
==========

runs/routed.png shows the routed layout, runs/clock_tree.png the clock trees
and runs/congestion.png the route guides' usage, all of this run.
runs/r18/read_paths_1v3.png and runs/r18/read_paths_1v4.png show the read
data of the four pairs over the congestion map before and after, each pair
in its own colour and the capture registers as dots; the first marks the
overflowing gcells in white.

7 Review
========

The changed clock plan and floorplan were reviewed with concrete cases
before the runs, on candidate layouts (design review R43 to R62). On the
first candidate the tree built the SRAM lead only 11 to 14 ps at FF for six
data macros (R43); this run's tree gives 21.6 ps at least at FF, which the
own clock check holds. The leaf evening-out takes back part of the lead of
some input registers, and hold repair pads their paths (R55).

8 Open and not checked
======================

- The sign FIFO's gated trees (section 2) were not changed.
- The SRAM lead at FF (21.6 ps) and the ``axil_clk`` offset at SS (+34.8 ps)
  stand within 2 and 6 ps of their bars.
- The DRC check covered 116 of the die's 580 windows in this run; seeds 1 to
  9 ran on the same GDS with the release run (run record r19).
- ``make seeds`` and the hand mutants ran on the 1.4 sources with the
  release run (run record r19); ``make seeds-event`` was not run again.
- ``make paths`` was not run on this layout.
- No chip-level flat timing was run. The drop rests on the assumed bump plan,
  and every power and SRAM figure on the typical-only view.
