==============================================================================
r09 Whole sign-off with the scan shift, from a clean checkout
==============================================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 096be02,
placed beside the project's usual checkout so that the lock comparison ran too.
The layout is built from the same files as in r08, and the routed checks now
end with the scan shift simulation of the routed netlist. The run took 35
minutes.

2 Result
========

The sign-off report and the own checks ended as below.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1628 s
   PASS  drc          3 of 3 items passed, 1662 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS sourwood_xse: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   scan shift: all 8 chains passed over 5392 cycles
   ERROR: ... scan shift: chain 2 (scan_in[2] to scan_out[2], 2632 stages) is stuck at 0
   ERROR: ... scan shift: chain 4 ... returns the pattern of scan_in[5] as sent after 2632 cycles
   ERROR: ... scan shift: chain 7 ... (378 stages) returns the pattern of scan_in[7] inverted after 377 cycles

The three errors are the planted faults of the scan shift check (a scan
input tied low, two swapped between chains, a record one stage too long),
each of which must fail. The other own checks and their planted faults
passed as in r08. Every figure that the run recorded equals r08's, so
runs/signoff.csv is unchanged, and the main figures are those of r08.

.. table:: Scan chains

   =======  ==========  ======  ========
   Chain    Clock       Length  Polarity
   =======  ==========  ======  ========
   0 to 5   clk         2,632   direct
   6        clk         2,631   inverted
   7        axil_clk    377     inverted
   =======  ==========  ======  ========

3 Open
======

Nothing fails. The margins that stay thin are hold at FF (+4.9 ps, at a count
SRAM's data pins) and the drop at the sign SRAMs (VDD 2.80%, an estimate on
the typical-only SRAM model and an assumed bump plan).
