==============================================================================
r22 Release 2.0 layout, 1 GHz and 900 MHz
==============================================================================

1 Change
========

Release 2.0 is a new layout of the release 1.5 function for a 1 GHz speed
grade, with the ports, the 563 pins of the 1.0 abstract, the outline, the
macros, the modes and the port budgets of release 1.0. One layout and GDS
are signed off at 1 GHz (``clk`` 1.000 ns, ``axil_clk`` 2.000 ns) and at
900 MHz (1.111 and 2.222 ns), both at SS, 0.63 V and 100 C with 5% on-chip
variation. The changes rest on the measurements of sections 2 and 3:

- The counters' overflow flags of release 1.5 stand in the sources, so that
  the testbench and model equal the locked ones of release 2.0.
- The constraints take the grade from ``XSE_GRADE`` (specification section
  6.1). Each sign-off configuration sets it, and the layout flow runs at
  1 GHz. Port budgets, uncertainty, derates and case analysis are unchanged,
  and no exception was added.
- One RTL change: the stream output's skid-queue count is formed for a taken
  and a held beat, and ``m_axis_tready`` only selects it (specification
  section 8.1).
- AO32x1 multiplexers keep a free site on their right in placement, and
  global placement judges routes against the overflow gate's reserve
  (specification section 9).
- The hold ECO keeps 17 ps at FF instead of 15 ps (section 5).

The clock plan of specification section 6.4 is unchanged. The run is ``make
signoff SIGNOFF_FLAGS=--record`` at commit f1a11a5, which builds the
layout from the sources and runs both sign-off configurations and every own
check.

2 Measurement
=============

The 1.5 layout (run r20) was timed with the 1 GHz constraints by ``make
endpoints`` and ``make paths``, on its extracted wires at SS (setup) and FF
(hold) in both modes. Every endpoint under a bar is listed with its
startpoint and clocks, and scripts/endpoint_classes.py sorts it into a
class. Twelve endpoints fail, all at SS in the functional mode. None fails in
shift mode or for hold. Each class's worst path was read stage by stage
(runs/r22/paths_1v5_1ghz.txt).

.. table:: Failing endpoints of the 1.5 layout at 1 GHz, SS, func

   ==================================  =========  ===========  ========================================
   Class                               Endpoints  Worst (ps)   Cause
   ==================================  =========  ===========  ========================================
   stream ports and ``m_axis_tready``  5          -33.4        logic depth after a late port: the
                                                               610-ps budget, a 45-load buffer and
                                                               three full adders of the queue count;
                                                               capture clock 43.6 ps before the mean
                                                               that the budget counts from
   sign FIFO                           4          -27.8        logic depth in RVT: 23 stages from an
                                                               RVT SDFHx1 (117.5 ps to QN) through a
                                                               compare and two adder chains
   register bank (``clk`` counters)    3          -5.6         logic depth in RVT: 26 stages from an
                                                               RVT SDFHx1 (136.8 ps, 5 loads) through
                                                               the counter's saturating add
   input link, SRAM read and write,    0          at least     none
   packers and fill pointers,                     +11.6
   assembler, lanes, crossings
   ==================================  =========  ===========  ========================================

Under the target of +10 ps there are 28 endpoints: 11 of the stream class,
4 of the sign FIFO, 12 counter bits and one spare flip-flop of the counter
flags (runs/r22/endpoints_1v5_1ghz_under10.txt). The input link starts at
+11.6 ps (``coef_side[4]`` to ``u_input.coef_ready``).

The folded RTL was then synthesized and placed at 1.000 ns before any fix.
With ideal clocks no endpoint failed setup at SS in either mode, the worst
at +3.9 ps, and the only hold misses were 30 SRAM address pins at FF
(-11.0 ps), which the tree's SRAM lead and hold repair cover
(runs/r22/endpoints_placed_1ghz.txt).

3 Fixes and attempts
====================

Each class was fixed at its cause and judged at global route on the flow's
single-corner estimates (``make endpoints ENDPOINT_STAGE=grt``).

Stream class. The count path holds the port's 610 ps, so it can only be
shortened after the port. The RTL change moves the handshake to the last
mux of the count (specification section 8.1). At global route the path
``m_axis_tready`` to ``u_stream_out.count[1]`` went from -9.3 ps to out of
the list, and the worst endpoint of the layout became +20.8 ps on the read
select. On the final layout the class's worst is ``m_axis_tready`` to
``u_assembler.packets_held[0]`` at +27.5 ps, whose capture clock still
comes 48.7 ps before the mean (the tree's skew), so no planned offset was
added.

Sign FIFO and counters. Synthesis at 1.000 ns sized these paths and took
SLVT and LVT cells for them (section 6). No endpoint of either class lies
under +30 ps on the final layout.

Global-route overflow. The first 1 GHz layout overflowed by 3 tracks. Each
fix below was judged by the router's closing report at global route, on
the gcells it named.

.. table:: Attempts on the overflow

   ==============================================  ==========  ===========================================
   Attempt and the cause it rested on              Tracks      Where the overflow was
   ==============================================  ==========  ===========================================
   first 1 GHz layout, no change                   3           line store's collect words, 339 AO32x1 of
                                                               685 cells in the gcell window
   placement density 0.68, 0.66                    3, 5        data packer's merge window, logic band
   one site of padding on AO32x1 (pin density)     0           (RTL before the stream change)
   the same with the stream change                 12          lower end of pair channel h0_b1: write
                                                               data registers and OA331 select cells
   placement judges routes against the reserve     4           line store's collect words
   (it had judged them against raw tracks)
   reserve and AO32x1 padding (kept)               1           data packer's merge window, 215 AO32x1
                                                               and 117 AO332x1
   routability target of 0.85, with and without    1, 4        logic band; pair channel
   padding
   padding on AO332x1, OA332x1 and OA331x1 too     3, 4        logic band
   two sites of padding                            9           data packer's merge window
   ==============================================  ==========  ===========================================

Each fix removed the gcells it aimed at, and the residue appeared at other
multiplexer-dense gcells. The router stops once no gcell edge is short of
raw tracks, so what is left over the reserve moves with any change of the
netlist. The miss is listed in signoff/pending with the best figure, 1
track, and detailed routing ends with 0 violations.

4 Runs
======

``make signoff SIGNOFF_FLAGS=--record`` at commit f1a11a5 found the layout
of that commit's sources already built (every stage's input sums matched)
and ran the two sign-off configurations one after the other, then every own
check and planted fault, in 62 minutes on a loaded machine. Both
configurations passed, each with 28 checks (runs/r22/signoff_*.txt), and
the target ended with status 0.

.. code-block:: text

   SIGNOFF PASS sourwood_xse_1ghz: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record
   figures: power_mw=120.12 period_ns=1 setup_slack_ns=0.03141
            hold_slack_ns=0.013778 cell_area_um2=11535 wire_length_um=6.3854e+05
   SIGNOFF PASS sourwood_xse: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record
   figures: power_mw=113.08 period_ns=1.111 setup_slack_ns=0.14241
            hold_slack_ns=0.013778 cell_area_um2=11535

Every own check passed, and each planted fault failed as it must: the 14
of the routed checks (withdrawn macro, scan chains, macro orientation,
utilization, SLVT share, hold buffers, the clock bars, congestion, overflow
and the power sources), the spare check's, the moved and removed LEF pin,
the scan shift's, and those of the reset simulation, unit benches and the
aligner proof. The lines below are from the run's log.

.. code-block:: text

   check_withdrawn: 3 files clean
   check_layout: build/sourwood_xse/final.def holds to the plan: 16 macros, 563 pins, 8 chains
   compare_release: all 563 pins of build/sourwood_xse/views/sourwood_xse.lef equal
                    those of releases/1v0_pins.txt
   power_sources: 253 VDD and 276 VSS points match the straps
   scan shift: chains 0 to 5 length 2640 direct, chain 6 length 2637 inverted,
               chain 7 (axil_clk) length 377 inverted
   scan shift: all 8 chains passed over 5408 cycles
   proof-aligner: PASS
   flags-long: overflow_frame_err passes, 197674 cycles, 15 s
   flags-long: overflow_reset_lost passes, 393900 cycles, 35 s
   flags-long: overflow_packets passes, 1247514 cycles, 96 s
   flags-long: overflow_reset_close passes, 3015384 cycles, 213 s

The flow's own figures before sign-off are below.

.. code-block:: text

   route_overflow: 1 tracks over capacity (limit 0), listed as open in signoff/pending
   hold slack after, FF     16.3 ps   (hold ECO, 732 cells added or resized)
   routed_figures: 62027 cells, 11535.2 um2 of cells, utilization 61.03%,
                   SLVT 6.73%, 2656 hold buffers (213.364 um2)
   check_spares: worst 22.842 um at (67.365, 83.025), group spare_g032, reach 25.000 um
   check_clocks: SS: clk insertion 356.5 ps, spread 67.9 ps over 18495 sinks
   check_clocks: SS: 1539 leaves, largest neighbouring skew 40.5 ps
   check_clocks: SS: SRAM lead 42.7 to 54.5 ps, axil_clk mean +20.9 ps against clk
   check_clocks: FF: SRAM lead 27.8 to 37.0 ps, axil_clk mean +8.4 ps against clk

5 Hold
======

Sign-off read hold at FF up to 4.7 ps lower than the flow's own extraction
on register pairs launched behind a clock gate, and 15 of 19,691 endpoints
under 30 ps fell below 13 ps with the ECO keeping 15 ps. The mean
difference over those endpoints was -0.55 ps.

.. table:: Hold ECO margin

   ==========  ============  =============  ============  ===============
   Margin      Flow at FF    Sign-off at    Hold buffers  Cell area (um2)
   (ps)        (ps)          FF (ps)
   ==========  ============  =============  ============  ===============
   15          +14.4         +11.0          2,322         11,510
   18          +15.9         +14.5          2,944         11,556
   17 (kept)   +16.3         +13.8          2,656         11,535
   ==========  ============  =============  ============  ===============

6 Before and after
==================

The table sets release 1.5 at 900 MHz (run r20) against this layout at
both grades. Figures that rest on the SRAM view are estimates; power is at
TT at the workload (runs/r22/power_groups_*.txt).

.. table:: Release 1.5 and release 2.0

   =======================================  ==============  ==============  ==============
   Figure                                   1.5, 900 MHz    2.0, 1 GHz      2.0, 900 MHz
   =======================================  ==============  ==============  ==============
   Setup at SS / TT / FF, func (ps)         +81.0 / +196.9  +31.4 / +125.1  +142.4 / +236.1
                                            / +258.5        / +170.4        / +281.4
   Setup at SS, shift (ps)                  +4,431          +4,526          +4,526
   Hold at FF, func and shift (ps)          +13.7           +13.8           +13.8
   Hold at SS / TT (ps)                     +39.4 / +23.4   +39.8 / +23.3   +39.8 / +23.3
   Failing endpoints at SS                  12 at 1 GHz     0               0
   Cells, RVT / LVT / SLVT                  54,707 / 3,611  53,175 / 4,677  same layout
                                            / 2,481         / 4,175
   SLVT share                               4.08%           6.73%           same layout
   Cell area (um2)                          11,225          11,535          same layout
   Hold buffers                             1,687           2,656           same layout
   Clock buffers, all trees                 1,016           1,780           same layout
   ``clk`` insertion at SS (ps)             295.1           356.5           same trees
   ``clk`` sink spread at SS (ps)           67.0            67.9            same trees
   Neighbouring-leaf skew at SS (ps)        29.4            40.5            same trees
   SRAM lead, SS / FF (ps)                  36.9-48.6 /     42.7-54.5 /     same trees
                                            21.5-33.8       27.8-37.0
   ``axil_clk`` mean against ``clk`` (ps)   +34.8           +20.9           same trees
   Power at the workload (mW)               111.80          120.12          113.08
   SRAMs, Liberty and fixed (mW)            88.96           93.32           88.96
   Clock buffers (mW)                       5.45            7.06            6.35
   Clock gates (mW)                         0.72            0.86            0.78
   Flip-flops (mW)                          11.31           12.69           11.42
   Hold buffers (mW)                        0.20            0.36            0.33
   Other logic (mW)                         5.16            5.83            5.25
   Leakage, all cells (mW)                  2.14            2.21            2.21
   Static IR drop, worst rail               2.61%           2.74%           2.61%
   Wire length (um)                         617,144         638,540         same layout
   Global-route overflow (tracks)           0 (1.4)         1               same layout
   =======================================  ==============  ==============  ==============

The clock trees are longer than those of 1.4 and 1.5. The tree builder
placed 1,539 leaves against 1,009, and the sign FIFO's gated trees took 886
buffers against 243, where 1.5's 184 word gates each spread over the FIFO
(specification section 6.4). Those trees are clocked only when a word is
written, so the clock buffers' extra 0.9 mW at 900 MHz comes mostly from
the ``clk`` tree, whose leaves are larger (204 BUFx8 against 82).

7 Worst paths
=============

``make paths`` ran on this layout at both grades
(runs/r22/paths_1ghz.txt and runs/r22/paths_900mhz.txt).

.. code-block:: text

   1 GHz    SS setup  +27.5  m_axis_tready -> u_assembler.packets_held[0]
                             (capture clock 296.2 ps against the mean 344.9 ps)
   1 GHz    SS setup  +42.6  m_axis_tready -> u_assembler.u_stream_out.m_axis_tdata[57]
   1 GHz    link      +79.4  coef_side[2] -> u_input.coef_ready
   900 MHz  SS setup  +138.5 m_axis_tready -> u_assembler.packets_held[0]
   both     FF hold   +16.3  flow's own extraction (sign-off +13.8)

The path reports' own timer reads +27.5 ps where sign-off reads +31.4 ps
at 1 GHz.

8 Pictures
==========

runs/routed.png shows the routed layout, runs/clock_tree.png the clock trees
and runs/congestion.png the route guides' usage, all of this run.

9 Open and not checked
======================

- Global-route overflow: 1 track, listed in signoff/pending (section 3).
- Power at 900 MHz: 113.08 mW, 0.22 mW under its bar (design review R87).
- Hold at FF rests on the ECO margin of 17 ps, against a measured gap of
  up to 4.7 ps between the flow's extraction and sign-off's (design review
  R78).
- The sign FIFO's gated trees were not changed.
- The DRC check covered 116 of the die's 580 windows in this run; seeds 1 to
  9 ran with the release run (run record r23).
- The 32 hand mutants ran on the changed sources beside this run: 32 of 32
  killed. ``make seeds`` (seeds 1 to 64) ran with the release run (run
  record r23); ``make seeds-event`` was not run.
- No chip-level flat timing was run. The drop rests on the assumed bump plan,
  and every power and SRAM figure on the typical-only view.
