==============================================================================
r04 Reset bypass kept as its own gate
==============================================================================

1 Failure
=========

The first whole sign-off (r03) failed the crossing check with 925 crossings
that no entry listed. Two of them were the reset synchronizers' own first
stages, which the configuration now lists as reset crossings. The other 921
ran from ``rst_n`` and ``axil_rst_n`` to ordinary flip-flops, for example:

.. code-block:: text

   925 crossings with no [[crossing]] entry: axil_rst_n (asynchronous) to
   u_rst_axil.stage2_n (clk), rst_n (asynchronous) to valid_line[3] (clk).

2 Cause
=======

The synchronizer's output selects the pin in scan (``test_mode`` 1) and the
second stage otherwise. Synthesis built that mux as an OA222 with the
consensus term ``rst_in_n | stage2_n``. With ``test_mode`` held at 0 the
function no longer depends on the pin, but the pin still reaches the gate,
so the netlist search traced it to every flip-flop of the domain. Keeping the
module's hierarchy gave the same gate.

3 Fix
=====

The wrapper now instantiates the bypass from two kit cells, an inverter on
``test_mode`` and an AO22 whose first product takes the pin and whose second
takes the second stage. A held ``test_mode`` = 0 zeroes the first product, so
the search stops there.

4 Result
========

The comparison below is from ``signoff run --only structure,crossings`` on the
routed layout before and after the change (commit 7eae39e).

.. table:: Crossings before and after

   =====================  ==========  ==========
   Figure                 r03         r04
   =====================  ==========  ==========
   crossings              925         4
   unlisted crossings     925         0
   check                  FAIL        PASS
   =====================  ==========  ==========

The bench, the equivalence proof and the four-state reset simulation pass
unchanged. Routing the new netlist took 2 minutes 26 seconds from synthesis to
GDS on 8 threads.
