==============================================================================
r05 RTL freeze and the outline
==============================================================================

1 Freeze
========

The RTL is frozen at commit 7eae39e, the last change to rtl/ (the reset
bypass of r04). From here on every RTL change names its reason: a report, a
review finding or a failing test. Coverage joined CI at the freeze.

2 Outline
=========

The outline follows from the cell area that synthesis measured at the freeze
and is now fixed in the flow settings, so that a later netlist of another size
keeps it. The floorplan report gives the figures below.

.. table:: Outline at RTL freeze

   ============================  ==================
   Figure                        Value
   ============================  ==================
   standard-cell area            8,025.3 um2
   macro area (LEF outlines)     20,365.0 um2
   utilization                   56%
   core area                     50,737 um2
   core, width x height          183.87 x 275.94 um
   die, width x height           188.19 x 280.26 um
   die area                      52,742 um2
   south band need, margin       171.76 um, 12.11 um
   north band need, margin       167.04 um, 16.83 um
   ============================  ==================

The core's ratio of height to width is 1.50. The south band holds the four data
pairs with 12 um to spare, so no pair moves north (design review R8).
