==============================================================================
r10 Hold margin, global routes and paths on record
==============================================================================

1 Runs
======

The RTL changed once before these runs: ``RESET_LOST`` now counts exactly, and
the ``FRAME_ERR`` and ``NOSLOT_ERR`` pulses are no longer cleared by ``rst_n``.
Synthesis gave 53,247 cells and 9,089.4 um2 (+47 cells); the outline fixed at
RTL freeze was kept. Floorplan and repair experiments ran from that netlist in
build folders of their own, each to global route and most to extracted timing
at SS and FF, with four threads. The chosen flow then ran as ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 2b1e82b, beside the
project's usual checkout so that the lock comparison ran too.

2 Global routes
===============

Global routing ended with 1,831 tracks over the adjusted capacity on 1,267
gcell edges, all with free tracks. The router's congestion report put them at
the south ends of the inner data pairs' pin channels, and the nets there were
the data capture registers, their scan links and the read select (``OA332``
gates that take one bit of all four data pairs). A macro's read ports lie in
the lower 37 um of its pin edge. In the upright south band they faced the die
edge, so the select sat at the channels' south ends, and its wires between
the pairs ran under the macros in the 2.16 um below the core.

.. table:: Router overflow at the end of global routing

   =====================================================  =================
   Floorplan and placement                                Tracks (edges)
   =====================================================  =================
   r09 floorplan, 8-um channels                           1,831 (1,267)
   10-um channels                                         620 (584)
   south pairs in R180 and MX, 8-um channels              110 (99)
   R180 and MX, 10-um channels                            92 (75)
   R180 and MX, 11-um channels                            75 (67)
   as above, placement routability-driven, no -skip_io    49 (46)
   as above, placement density 0.62                       63
   as above, macro stacks of 2 cut columns                49
   R180 and MX, 12-um channels, 1-um pair gaps            61
   soft keep-out, inner channels' top 12 or 30 um         55, 59
   capture registers fenced into their channels           119 at the first
                                                          routes
   chosen: R180 and MX, 11 um, routability-driven         49 (46)
   =====================================================  =================

Three changes were kept. The south pairs stand in R180 and MX, so that their
read ports face the logic band. The pin channels are 11 um, which the core's
187.27 um takes with 3.5 um to spare. The placement is routability-driven, and
``-skip_io``, which had also turned its timing aim off, is gone. Together they
took the overflow from 1,831 tracks to 49, and the own map's gcells over 100%
from 3.57% to 2.13%.

The remaining 49 tracks, each one over, are on M6 above the two inner data
macros next to their channels (45) and in the logic band's lowest rows above
them. The read select gathers 1,024 read bits of the four pairs into 256, and
its wires between the inner channels cross the macros, where the macro grid's
stacks leave M6 three tracks a gcell. Keep-outs, a lower density, wider
channels and fenced capture registers did not remove them, and fencing cost
setup. The flow now stops before detailed routing above 60 tracks of the
router's own figure (``tools/route_overflow.py``, seen to fail on the r09
floorplan's log), and zero stays the goal. Detailed routing ended with no
violations.

3 Hold at FF
============

The worst hold paths at FF ran into the count SRAMs' write data pins. The
launching registers' clock arrived at 142.0 ps and the macro's at 164.1 ps, so
with the macro's hold time of 50 ps, 10 ps of uncertainty and 8.6 ps of
reconvergence credit, the data had to take 73.5 ps; a register, an inverter
and the pin wire took 78.8. The causes were ruled in or out as below.

- The SRAM clock pins' insertion delay: ruled in as a contributor. The macros
  are clocked 22 ps after the registers that launch their write data. Moving
  them earlier would cost the own skew check, so it was left.
- Repair seeing the macro's arc at one corner only: ruled out. The macro's
  typical view gives the same 50 ps hold time at SS and FF, and repair saw it.
- Buffers kept out of the pin channels: ruled out. Repair at global route with
  a 15 ps margin put a buffer right at the pin, which then held 42.8 ps.
- Detailed placement moving the fix: not seen.
- The cause: repair at global route judged hold on global-route estimates,
  which read the data path 3.1 ps longer and the reconvergence credit 1.0 ps
  larger than extraction, and it kept only 5 ps in hand. A larger margin moved the
  worst endpoint elsewhere without closing the gap, because the clock
  arrivals of the routed trees differ from the estimate by a few ps too.

.. table:: Hold attempts

   ===================================================  =============  ===========
   Attempt                                              Worst FF hold  Cells added
   ===================================================  =============  ===========
   global-route repair, 5 ps margin (r09 flow)          8.6 ps         2,802
   global-route repair, 15 ps margin                    10.3 ps        4,452
   global-route repair, 18 ps margin, new floorplan     9.4 ps         6,783
   hold ECO on the routed database, SS and FF loaded    12.0 ps        3,189
   hold ECO on the routed database, FF alone (chosen)   15.1 ps        3,182
   ===================================================  =============  ===========

The chosen fix is a scripted ECO stage on the routed database
(``flow/eco_hold.tcl``). It extracts the routed wires, repairs hold at FF to
13 ps, lets only new and resized cells move, and routes their nets again. With
SS loaded beside FF, the port budgets' reference arrival mixed the corners and
hold read 3 ps better than the one-corner timing of sign-off, so the stage
loads FF alone and setup at SS is judged on the final extraction. The stage
found 373 endpoints under 13 ps, added 2,926 buffers and resized 256 cells,
and took 31 seconds.

4 Result
========

The whole run took 38 minutes and ended as below. The own routed checks, the
scan shift through every chain, the RTL checks (reset simulation, unit
benches, proof) and all their planted faults passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 635 s
   PASS  clocks       16 of 16 items passed, 1571 s
   PASS  ir           2 of 2 items passed, 1647 s
   PASS  drc          3 of 3 items passed, 1685 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS sourwood_xse: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. table:: Figures against r09

   ===============================  ==============  ==============
   Figure                           r09             r10
   ===============================  ==============  ==============
   setup slack, SS, func            +114.5 ps       +71.6 ps
   hold slack, FF, func and shift   +4.9 ps         +13.7 ps
   shift setup slack, SS            +4.42 ns        +4.44 ns
   router overflow                  1,831 tracks    49 tracks
   gcells over 100%, own map        3.42%           2.13%
   die area (goal 54,680 um2)       54,678 um2      54,678 um2
   cells placed                     66,903          71,276
   utilization                      61.5%           61.9%
   SLVT share                       7.0%            4.6%
   clock slew at TT                 36.1 ps         35.4 ps
   port skew                        14.6 ps         13.2 ps
   power at the workload            114.0 mW        113.2 mW
   IR drop VDD, VSS                 2.80%, 1.80%    2.60%, 1.90%
   DRC, LVS                         0, clean        0, clean
   ===============================  ==============  ==============

The die-area goal of the specification's limits passes (54,678 against
54,680 um2). Setup at SS lost 43 ps to the hold buffers and the flipped south
band and keeps 71.6 ps; the figures that touch the SRAMs, power and drop are
estimates on the typical-only SRAM model.

5 Paths
=======

The worst paths and the worst path of each interface come from ``make paths``
on the layout of this run, each corner and mode in a session of its own. A
line gives the slack, the endpoints, the clocks, the launch and capture clock
arrivals and the three largest stages.

.. code-block:: text

   SS func, worst setup
     +66.9  m_axis_tready -> u_assembler.packets_held[1] (clk), clock 232.9 / 183.9 ps;
            BUFx2 54.3, FAx1 48.5, AND2x2 38.6
     +72.8  m_axis_tready -> u_assembler.packets_held[0], same stages
     +83.9  coef_valid -> u_input.link_data[25]; AO32x1 68.5, BUFx2 62.6, BUFx3 48.8
     +83.9  m_axis_tready -> u_assembler.u_stream_out.count[2]; FAx1 53.2, FAx1 44.2, INVx1 43.4
     +88.6  coef_valid -> u_input.link_data[41]; AO32x1 67.2, BUFx2 62.6, BUFx3 48.8
   FF func, worst hold
     +15.1  u_assembler.info_groups[0][5] -> info_groups[1][5] (clk), clock 123.0 / 143.0 ps
     +15.3  u_sign_fifo row 13 word 1 bit 18 -> row 12 word 1 bit 18, clock 125.6 / 147.0 ps
     +15.3  u_input.beat_coef[47] -> u_input.head_trunc[3], clock 126.5 / 147.6 ps
     +15.3  u_regs.s_axil_rdata[8] -> u_regs.write_addr[1] (axil_clk), clock 62.8 / 72.5 ps
     +15.4  u_sign_fifo row 17 word 0 bit 14 -> row 16 word 0 bit 22, clock 124.4 / 144.9 ps
   SS shift, worst setup    +4422.9  coef_valid -> u_input.link_data[25]
   FF shift, worst hold     +15.1    as in func
   Interfaces, setup at SS / hold at FF (func)
     link inputs       +83.9  coef_valid -> link_data[25]      /  +18.4  coef_data[135] -> link_data[135]
     coef_ready        +283.0 rst_core stage 2 -> coef_ready    /  +93.7  coef_ready flop -> coef_ready
     stream outputs    +140.3 rst_core stage 2 -> m_axis_tvalid  /  +53.2  m_axis_tdata[91] flop -> port
     m_axis_tready     +66.9  -> packets_held[1]                 /  +22.0  -> u_stream_out.open_dest[2]
     register inputs   +739.2 s_axil_arvalid -> read_addr[3]     /  +16.8  s_axil_araddr[8] -> read_addr[6]
     register outputs  +579.6 rst_axil stage 2 -> s_axil_rvalid  /  +41.1  s_axil_rdata[25] flop -> port
     irq               +892.1 irq flop -> irq                    /  +43.6  irq flop -> irq

These are the flow's own extraction and timing (``make paths``); sign-off read
setup 4.7 ps better and hold 1.4 ps worse.

What would be tried next on each:

- Setup at SS, ``m_axis_tready`` to the assembler's packet count: the port's
  budget leaves 501 ps, and the path runs through the input buffer and a full
  adder. Next would be a larger input buffer and the count's registers placed
  nearer the east pins; the RTL is frozen, so registering the ready again is
  not open.
- Setup at SS, ``coef_valid`` to the link register: a 450 ps budget and a
  fan-out of 281 link registers behind a buffer tree. Next would be to split
  the enable tree so that no branch drives more than one lane's registers.
- Hold at FF: register pairs with 20 ps of clock skew between them and no logic
  between. Next would be a smaller skew target for the leaf clusters, which
  would leave the padding to the ECO for far fewer endpoints.

6 Not checked
=============

The kit has no antenna rules, so the antenna check is not applicable. SRAM
timing and power rest on the typical-only view, and the drop on an assumed
bump plan, so those figures are estimates.
