==============================================================================
r01 First synthesis at full size
==============================================================================

1 Run
=====

The whole RTL (commit 9731e56) was synthesized at the SS corner with the
constraints of the functional mode, registers kept with their names, and LVT,
RVT and SLVT cells allowed.

2 Result
========

The figures below come from the synthesis report and the cell-count script.

.. table:: First synthesis

   ============================  ==============
   Figure                        Value
   ============================  ==============
   cells                         48,712
   registers                     15,920
   standard-cell area            7,998.5 um2
   macros                        16
   SLVT share                    0.7%
   RVT share                     97.9%
   worst slack (fan-out wires,   -178.8 ps
   before repair)
   ============================  ==============

3 Decision
==========

The count lies within 3% of the planned 50,000 cells at four lanes, so
``LANES`` stays 4 (design review R2) and the planned size in the
specification is corrected to the measured count. The synthesis tool picks
RVT for nearly every cell because its slack estimate before placement leaves
room on most paths. The slack before repair is not a layout figure; the placed
run r02 gives the real one.
