==============================================================================
r02 First placement on the designed floorplan
==============================================================================

1 Run
=====

The netlist of r01 was placed on the floorplan of the specification
(section 9): the outline from the measured cell area at 56%, the macro pairs
facing their 8-um channels, pins by edge, taps, the power grid, scan flops
swapped after the floorplan and stitched by location after a first global
placement, then global placement with timing, repair and detailed placement.
The whole stage took 48 s on 8 threads.

2 Result
========

The floorplan report and the placed timing at SS (0.63 V, 100 C, 5% OCV,
uncertainty, ideal clocks) gave the figures below.

.. table:: Floorplan and placed timing

   ============================  ================
   Figure                        Value
   ============================  ================
   core, width x height          183.76 x 275.67 um
   die, width x height           188.08 x 279.99 um
   logic band height             107.43 um
   south band need, margin       171.76 um, 12.00 um
   north band need, margin       167.04 um, 16.72 um
   data pairs moved north        0
   worst setup slack, func       +57.4 ps
   total negative slack          0
   worst hold slack, ideal       -1.3 ps
   ============================  ================

The worst path in the layout mode runs from ``scan_en`` to the scan-enable
pins of the data capture registers; that mode leaves ``scan_en`` free so that
the shift paths get hold repair. In the functional mode the worst path runs
from ``g_lane[2].u_lane.lane_valid`` to ``u_line_above.final_address``
(+57.4 ps), and the next from the assembler's chunk index into the sign FIFO's
occupancy (+58.2 ps).

.. code-block:: text

   Startpoint: g_lane[2].u_lane.lane_valid$_DFF_P_
   Endpoint: u_line_above.final_address[7]$_DFFE_PP_
   Path Group: clk
   ...
                 57.4   slack (MET)

3 Decision
==========

The south band fits with 12 um to spare, so every data pair stays south
(design review R8). Placed timing is met with margin in the functional mode,
so no RTL path was changed at this stage; the clock tree and the routed
parasitics decide the next changes.
