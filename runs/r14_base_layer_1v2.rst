==============================================================================
r14 Release 1.2 base layer
==============================================================================

1 Change
========

Release 1.2 is a new base layer of the same block. The sources hold the
``FRAME_ERR_SIDE`` change of release 1.1, with the testbench and model locked.
The layout keeps the 1.0 outline, the 563 pins of the 1.0 abstract (placed
from its pin table), the macros, the modes and the locked limits, and builds a
clock tree that is planned for hold (Sourwood-XSE specification, section 6.4):

- The SRAM clock pins are sinks of the ``clk`` tree, built 40 ps at SS ahead
  of the mean register arrival, in place of a buffer hung on a leaf after the
  tree.
- The registers fed from data ports are built 20 ps ahead where their setup
  slack at placement is at least 150 ps (456 registers).
- The clock gates are moved to the centre of their registers before the tree
  is built, and sink clusters span up to 40 um.
- The ``axil_clk`` tree is delayed at its root to the mean arrival of ``clk``
  (7 buffers).
- The scan chains are ordered after the tree, leaf by leaf along a walk
  through it.
- Hold repair aims at 13 ps at FF at every stage and pads no end that
  already meets it, and the routed hold ECO keeps 15 ps.
- 79 spare-cell groups (948 cells, 99.1 um2) are placed after global
  placement, every site within 25 um of a group.

2 Trials on the way
===================

The clock tree step was tried on one placement with the settings below, each
judged by the clock buffers of the built tree and the hold buffers that the
repair at the tree step added. Setup is the flow's estimate at that step.

.. table:: Trials at the clock tree step

   ===============================================  ===========  =========  ===========
   Settings                                         Clock        Hold       Setup (ps)
                                                    buffers      buffers
   ===============================================  ===========  =========  ===========
   release 1.0 flow (SRAMs hung after the tree)     987          5,373      +11.6
   SRAM lead 0, skew limit 30 ps                    855          1,561      +9.7
   SRAM lead 20 ps                                  1,732        1,257      +52.3
   SRAM lead 40 ps                                  1,965        1,132      +54.5
   SRAM lead 40 ps, skew limit 15 ps                3,651        1,139      +5.5
   lead 40, repair without padding                  1,965        1,101      +54.5
   and input registers 20 ps ahead                  1,818        891        +59.5
   as built: clusters of 40 um, 1.0 pins, setup     981          1,009      +53.3
   margin 30 ps
   ===============================================  ===========  =========  ===========

Before the ``axil_clk`` delay, the register bank's tree reached its registers
about 110 ps before ``clk`` reached its own, and the crossing paths and the
``scan_en`` paths into the bank lost up to 223 ps of setup in the layout
mode. With the delay the crossing misses at the tree step fell from 258 to 5.
Hold repair with its own padding of ends that met the margin added 1,069
buffers at global route for 241 failing ends; without the padding it added
about 100. A setup margin of 30 ps at the tree step and at global route, in
place of 15 and 10, took the routed setup from +56.9 to +76.5 ps, once the
early clocking of input registers was limited to those with setup slack.

3 Run
=====

Run r14 is ``make signoff SIGNOFF_FLAGS=--record`` at commit d2c716e, in
the build folder of the trials, whose layout stages were up to date with that
commit's inputs. The sign-off passed every check but the goals, where power
missed its bar, so the verdict was SIGNOFF FAIL. The miss was then listed as
open in signoff/pending, with the overflow.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 116 of the die's 580 windows; --seed draws others
   FAIL  goals        5 of 6 items passed
   figures: cell_area_um2=11376 wire_length_um=6.1007e+05 power_mw=113.77
            setup_slack_ns=0.074115 hold_slack_ns=0.013463

The own checks passed: the scan shift through all eight chains (2,639 six
times, 2,638 and 377), the clock plan's bars at SS and FF, the spare groups
(worst reach 22.2 um), 1,264 hold buffers against 2,800, the 563 pins equal
to the 1.0 table, and every planted fault.

4 Before and after
==================

The table sets the figures of this run against releases 1.0 (r10, r11) and
1.1 (r12, r13). Figures that rest on the typical-only SRAM view are estimates.

.. table:: Releases 1.0, 1.1 and 1.2

   ========================================  ====================  ===============  ====================
   Figure                                    1.0                   1.1              1.2 (r14)
   ========================================  ====================  ===============  ====================
   Hold buffers, tree step                   5,373                 as 1.0           1,009
   Hold buffers, global route                2,918                 as 1.0           103
   Hold buffers, routed ECO                  2,926                 as 1.0, and 6    152
   Hold buffers in the final layout          11,209 (884.6 um2)    as 1.0, and 6    1,264 (93.2 um2)
   Clock buffers of the built tree           987                   as 1.0           981
   Cell area (um2)                           12,010                12,041           11,376
   Power at the workload (mW, estimate)      113.2                 113.3            113.8
   Clock network power (mW, estimate)        not recorded          not recorded     6.4
   Setup at SS (ps)                          +71.6                 +71.6            +74.1
   Hold at FF, func and shift (ps)           +13.7                 +13.0            +13.5
   clk arrival at SS (ps)                    208 to 254            as 1.0           mean 282, latest 298
   clk sink spread at SS (ps)                45.3                  as 1.0           64.2 [1]
   Global-route overflow (tracks)            49                    as 1.0           64
   Wire length (um)                          601,240               607,667          610,065
   Spare-cell groups                         none                  none             79, reach 22.2 um
   ========================================  ====================  ===============  ====================

[1] The SRAM clock pins lead the register mean by 38 to 49 ps at SS.

The worst paths before and after are listed below (sign-off timing of this
run, and ``make paths`` of r10 for 1.0).

.. code-block:: text

   1.0  SS setup  +66.9  m_axis_tready -> u_assembler.packets_held[1]
   1.0  FF hold   +15.1  u_assembler.info_groups[0][5] -> info_groups[1][5] (SI)
   1.2  SS setup  +74.1  m_axis_tready -> u_assembler.packets_held[0]
   1.2  FF hold   +13.5  u_buffers.flags[1][114] -> u_buffers.flag_rd_data[114]

5 Misses
========

Power reads 113.77 mW against the goal of 113.3 mW, which is 1.1's figure. The
logic takes 24.6 mW beside 89.2 mW in the SRAMs (1.0: about 24.0 mW), of which
the clock network is 6.4 mW, the flip-flops 13.0 mW and the rest 5.2 mW. The
removed hold buffers saved less than the clock tree now spends on building
the SRAM lead and the input registers' lead as skew. Three attempts missed,
each a full layout with a sign-off power run:

.. table:: Attempts on power

   ===================================================  ==============  ==============================
   Attempt                                              Power (mW)      Cost
   ===================================================  ==============  ==============================
   Slack over 85 to 90 ps given back for power at       114.75 to       none, no cell changed its
   global route (cluster 30 and 40 um)                  114.75, 113.77  flavour or size for power
                                                        to 113.78
   Sink clusters of 40 um in place of 30 um             114.75 to       none; 50 and 60 um gave
                                                        113.77          113.72 and 114.05 mW with
                                                                        setup of +59.0 and +68.2 ps
   SRAM lead of 25 ps in place of 40 ps                 113.77 to       setup +46.3 ps
                                                        114.35
   ===================================================  ==============  ==============================

The layout keeps clusters of 40 um and the 40 ps lead, which meet every other
target.

Global routing ends 64 tracks over the adjusted capacity, against 49 in
release 1.0 and a goal of 0. The edges lie on M6 at the channel-side pin
edges of the two inner data macros (x about 78 and 113 um) and in the
logic-band rows above them, where the read select of the four data pairs
gathers, and every one of them has free tracks below the 25% adjustment.
Detailed routing ended with no violation. Three attempts missed:

.. table:: Attempts on the overflow

   ===================================================  ==============  ==============================
   Attempt                                              Overflow        Cost
   ===================================================  ==============  ==============================
   Router rounds without an early end (100)             46 to 46        none
   Soft keep-out of the logic band above the inner      46 to 22,       setup at SS +76.5 to +63.2 ps
   pairs (x 66 to 125 um, y 86 to 93 um)                43 to 27
   Two via columns in place of six in the macros'       33 to 43        none
   power stacks, to free M6 over the macros
   ===================================================  ==============  ==============================

6 Release 1.1 rebuilt
=====================

``make release-build RELEASE=1.1`` cloned this repository, checked out commit
96eee2a and ran its own ``make signoff`` (SIGNOFF PASS) and ``make handoff``
in 24 minutes on 8 threads. Ten of the thirteen hand-off files equal the r13
manifest byte for byte. The GDS merge of that release wrote its time of
writing into every library and structure record, and the timer wrote the
SRAM derates of both plain SDCs in an order that moves with its thread count,
so those three files are compared once the dates are cleared and the derates
sorted, against sums made the same way from the r13 hand-off. Release 1.2's
hand-off is written without dates and with sorted derates.

.. code-block:: text

   compare_release: interface.rst            b6ce8b326364c199 equals the release
   compare_release: measurements.rst         8039e07001da0e75 equals the release
   compare_release: sourwood_xse.gds         78e9ed651fe1fcf7 differs as written, equals the release without dates and derate order
   compare_release: sourwood_xse.lef         a514cf6817789f7a equals the release
   compare_release: sourwood_xse.v           adff318bbeec2b92 equals the release
   compare_release: sourwood_xse_FF.lib      920d04ad09e34da9 equals the release
   compare_release: sourwood_xse_FF.spef     ab0d4862e1a23a1f equals the release
   compare_release: sourwood_xse_SS.lib      fd8ac05da64f9998 equals the release
   compare_release: sourwood_xse_SS.spef     0d7cf99c3421d5e1 equals the release
   compare_release: sourwood_xse_TT.lib      f359e48eb27de31d equals the release
   compare_release: sourwood_xse_TT.spef     54c267ba4511b297 equals the release
   compare_release: sourwood_xse_func.sdc    95567963a38abbe0 differs as written, equals the release without dates and derate order
   compare_release: sourwood_xse_shift.sdc   93cf84f44cd4edbf differs as written, equals the release without dates and derate order

The fourteen hand mutants of the ``FRAME_ERR_SIDE`` logic, now patches run by
``make hand-mutants``, were each killed by a run of the locked testbench, in
6 minutes together. Release 1.0 was not rebuilt in this job.

7 Pictures
==========

runs/routed.png shows the routed layout and runs/clock_tree.png the clock
trees, with the trunk and leaf nets in two colours and the clock buffers
marked. runs/congestion.png is the map of the route guides.

8 Not checked
=============

No chip-level flat timing was run. The drop rests on the assumed bump plan,
and the SRAM figures on the typical-only view. The DRC check covers 116 of
the die's 580 windows in this run; the release run adds seeds 1 to 9. No
metal-only change has yet been made with the spare cells. The tree's trials
above were judged at the clock tree step, and only the last setting was
routed.
