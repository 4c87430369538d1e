==============================================================================
r24 Release 2.1 layout, 1 GHz and 900 MHz
==============================================================================

1 Change
========

Release 2.1 mends two faults of the release 2.0 RTL and lays the block out
again from the sources. The ports, the 563 pins, the outline, the macros,
the modes, the port budgets, the constraints, the flow and its settings are
those of release 2.0.

- A packet during which a slot-table write takes effect no longer primes
  its entry (specification section 5.2). Before the mend, the next packet of
  a moved entry was predicted from the counts at the entry's new slot,
  which belong to another line. ``u_input.packet_stale`` marks a write after
  the packet sampled its entry and is cleared at each packet start.
- ``RESET_LOST`` counts up to four packets lost to one ``rst_n``
  (specification section 6.2). The assembler passes the count on three bits
  without saturation, where it had saturated at three.

The testbench, the model and both limits files are the locked ones, with
the locked read-path unit bench, which wires the increment on three bits.
On the 2.0 RTL the locked bench fails ``core_reset`` (``RESET_LOST`` rose by
3, expected 4) and ``stale_prediction`` (the line after the moved entry is
predicted). On the mended RTL both pass.

The run is ``make signoff SIGNOFF_FLAGS=--record`` at commit 0e164b2,
which built the layout from the sources, signed it off at 1 GHz and then
at 900 MHz, and ran every own check and planted fault, in 64 minutes with
the hand mutants beside it. The layout stages took 5 minutes of it. An
earlier run of the same sources at commit 63e6e87 wrote the same
runs/signoff.csv and pictures byte for byte.

2 Results
=========

Both configurations passed with 28 checks each (runs/r24/signoff_*.txt),
and the target ended with status 0.

.. code-block:: text

   SIGNOFF PASS sourwood_xse_1ghz: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record
   figures: power_mw=118.49 period_ns=1 setup_slack_ns=0.034824
            hold_slack_ns=0.015242 cell_area_um2=11552 wire_length_um=6.349e+05
   SIGNOFF PASS sourwood_xse: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record
   figures: power_mw=111.61 period_ns=1.111 setup_slack_ns=0.14582
            hold_slack_ns=0.015242 cell_area_um2=11552

Every own check passed, and each planted fault failed as it must. The
lines below are from the run's log.

.. code-block:: text

   check_withdrawn: 3 files clean
   check_layout: build/sourwood_xse/final.def holds to the plan: 16 macros, 563 pins, 8 chains
   compare_release: all 563 pins of build/sourwood_xse/views/sourwood_xse.lef equal
                    those of releases/1v0_pins.txt
   power_sources: 253 VDD and 276 VSS points match the straps
   scan shift: chains 0 to 5 length 2640 direct, chain 6 length 2638 direct,
               chain 7 (axil_clk) length 377 inverted
   scan shift: all 8 chains passed over 5408 cycles
   proof-aligner: PASS
   flags-long: overflow_frame_err passes, 197674 cycles, 23 s
   flags-long: overflow_reset_lost passes, 393900 cycles, 52 s
   flags-long: overflow_packets passes, 1247514 cycles, 152 s
   flags-long: overflow_reset_close passes, 3015384 cycles, 369 s

The flow's own figures before sign-off are below.

.. code-block:: text

   route_overflow: 1 tracks over capacity (limit 0), listed as open in signoff/pending
   hold slack after, FF     16.9 ps   (hold ECO, 655 cells added or resized)
   routed_figures: 64126 cells, 11552.478 um2 of cells, utilization 61.06%,
                   SLVT 8.92%, 1752 hold buffers (140.347 um2)
   check_spares: worst 22.788 um at (67.365, 83.025), group spare_g032, reach 25.000 um
   check_clocks: SS: clk insertion 274.3 ps, spread 60.9 ps over 18496 sinks
   check_clocks: SS: 952 leaves, largest neighbouring skew 29.3 ps
   check_clocks: SS: SRAM lead 34.5 to 47.3 ps, axil_clk mean +18.9 ps against clk
   check_clocks: FF: SRAM lead 20.1 to 28.8 ps, axil_clk mean +18.0 ps against clk

The global-route overflow is 1 track on M6, as on release 2.0, and stays
listed in signoff/pending. Detailed routing ends with 0 violations.

3 Timing of the change
======================

``make endpoints ENDPOINT_STAGE=final`` listed every endpoint under 40 ps
at 1 GHz, setup at SS and hold at FF in both modes
(runs/r24/endpoints_2v1_1ghz.txt). One setup endpoint lies under 40 ps:
the link's ready register, ``coef_side[4]`` to ``u_input.coef_ready``, at
+27.3 ps in the path reports' timer and +34.8 ps at sign-off. Its logic is
the input link's interlock (a compare of the beat's slot entry with the
packets in flight), which the mend does not touch. Two hold buffers that the
hold ECO put on its D pin take 61 ps of the path. On release 2.0 the same
path read +79.4 ps, and the worst was ``m_axis_tready`` to
``u_assembler.packets_held[0]`` at +27.5 ps.

The mended logic has slack to spare at 1 GHz, SS, from the same report at a
bar of 400 ps:

.. code-block:: text

   106.2  u_input.link_side[2]  -> u_input.primed[28]
    60.6  u_input.link_side[11] -> u_regs.counter[2][4]   (RESET_LOST)
    72.6  u_input.link_side[11] -> u_regs.overflow[2]     (RESET_LOST flag)
          u_input.packet_stale: not under 400 ps

The change slows neither grade. The worst setup slack at sign-off rose from
+31.4 to +34.8 ps at 1 GHz and from +142.4 to +145.8 ps at 900 MHz, and the
three throughput figures and the fill latency of the locked bench are those
of release 2.0.

4 Before and after
==================

The table sets release 2.0 (run r22) against this layout at both grades.
Figures that rest on the SRAM view are estimates, and power is at TT at the
workload (runs/r24/power_groups_*.txt).

.. table:: Release 2.0 and release 2.1

   =======================================  ===============  ===============  ===============  ===============
   Figure                                   2.0, 1 GHz       2.1, 1 GHz       2.0, 900 MHz     2.1, 900 MHz
   =======================================  ===============  ===============  ===============  ===============
   Setup at SS / TT / FF, func (ps)         +31.4 / +125.1   +34.8 / +138.6   +142.4 / +236.1  +145.8 / +249.6
                                            / +170.4         / +185.6         / +281.4         / +296.6
   Setup at SS, shift (ps)                  +4,526           +4,485           +4,526           +4,485
   Hold at FF, func and shift (ps)          +13.8            +15.2            +13.8            +15.2
   Hold at SS / TT (ps)                     +39.8 / +23.3    +37.4 / +25.1    the same         the same
   Failing endpoints at SS                  0                0                0                0
   Throughput a 1,000 cycles, uniform /     15,848 / 13,609  15,848 / 13,609  the same         the same
   uneven / luma-heavy                      / 12,929         / 12,929
   Synthesized cells                        51,018           51,050           same netlist     same netlist
   Cells, RVT / LVT / SLVT                  53,175 / 4,677   52,764 / 5,644   same layout      same layout
                                            / 4,175          / 5,718
   SLVT share                               6.73%            8.92%            same layout      same layout
   Cell area (um2)                          11,535           11,552           same layout      same layout
   Hold buffers                             2,656            1,752            same layout      same layout
   Clock buffers, all trees                 1,780            998              same layout      same layout
   ``clk`` leaves                           1,539            952              same trees       same trees
   ``clk`` insertion at SS (ps)             356.5            274.3            same trees       same trees
   ``clk`` sink spread at SS (ps)           67.9             60.9             same trees       same trees
   Neighbouring-leaf skew at SS (ps)        40.5             29.3             same trees       same trees
   SRAM lead, SS / FF (ps)                  42.7-54.5 /      34.5-47.3 /      same trees       same trees
                                            27.8-37.0        20.1-28.8
   ``axil_clk`` mean against ``clk`` (ps)   +20.9            +18.9            same trees       same trees
   Power at the workload (mW)               120.12           118.49           113.08           111.61
   SRAMs, Liberty and fixed (mW)            93.32            93.34            88.96            88.98
   Clock buffers (mW)                       7.06             5.79             6.35             5.21
   Clock gates (mW)                         0.86             0.81             0.78             0.73
   Flip-flops (mW)                          12.69            12.57            11.42            11.31
   Hold buffers (mW)                        0.36             0.24             0.33             0.22
   Other logic (mW)                         5.83             5.74             5.25             5.17
   Leakage, all cells (mW)                  2.21             2.22             2.21             2.22
   Static IR drop, worst rail               2.74%            2.73%            2.61%            2.60%
   Wire length (um)                         638,540          634,897          same layout      same layout
   Global-route overflow (tracks)           1                1                same layout      same layout
   Spare groups, worst reach (um)           79 whole, 22.8   79 whole, 22.8   same layout      same layout
   =======================================  ===============  ===============  ===============  ===============

The clock trees are shorter than those of release 2.0. The tree builder
formed 952 leaves against 1,539 and used 998 clock buffers against 1,780,
of which 380 lie under the sign FIFO's word gates (886 in 2.0). The flow
and its settings are those of 2.0, so the difference follows from the
placement of the changed netlist; the cause inside the tree builder was not
traced. The shorter trees lower the SRAM lead and the spread of the sinks,
and the hold ECO needed 655 cells against 732, leaving 1,752 hold buffers.
Synthesis took more LVT and SLVT cells on the same constraints, within the
28% bar. The SRAM lead at FF comes to 20.1 ps against the clock plan's
least of 20 ps.

The shorter trees move the views' interface timing
(build/sourwood_xse/reports/lib_interfaces.txt). At SS the link inputs ask
252.2 ps of setup at the block's clock pin against 86.3 ps, and the stream
outputs come at 433.9 ps at the latest against 553.7 ps. The link inputs
still meet their 450 ps budget, counted from the registers' mean clock
arrival of 261 ps, with 36 ps to spare at 1 GHz. The integration notes give
the new figures.

5 Other runs
============

``make hand-mutants`` ran beside this run on the same sources, in two
processes to finish sooner: the first took the control and mutants 1 to
22 and was stopped once 22 was killed, and the second took the control and
mutants 21 to 35 from a copy of their patches. All 35 were killed, among
them mutants 33 to 35 of the mended logic, by ``core_reset``,
``stale_prediction`` and ``workload`` (runs/r24/hand_mutants.txt).
``make paths`` ran at both grades (runs/r24/paths_1ghz.txt and
runs/r24/paths_900mhz.txt).

6 Pictures
==========

runs/routed.png shows the routed layout, runs/clock_tree.png the clock
trees and runs/congestion.png the route guides' usage, all of this run.

7 Open and not checked
======================

- Global-route overflow: 1 track, listed in signoff/pending.
- Hold at FF rests on the ECO margin of 17 ps (design review R78); sign-off
  reads +15.2 ps where the flow reads +16.9 ps.
- The DRC check covered 116 of the die's 580 windows in this run.
- The cause of the shorter clock trees was not traced (section 4).
- The SRAM lead at FF is 0.1 ps over its bar (section 4).
- No chip-level flat timing was run. The drop rests on the assumed bump plan,
  and every power and SRAM figure on the typical-only view.
