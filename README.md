# Sourwood-XSE

Sourwood-XSE is the JPEG XS entropy encoder slice of a broadcast IP video
gateway. It takes four code groups of four sign-magnitude coefficients a cycle
from the quantizer on a 256-bit valid/ready link, codes bit-plane counts with
optional vertical prediction, significance flags, magnitudes and signs, and
sends byte-aligned packets on a 128-bit AXI4-Stream to the RTP packetizer. An
AXI4-Lite register bank holds the modes, the previous-line slot table and the
error counters. The block is one flat level, `sourwood_xse`, on ASAP7 at
900 MHz, with 16 SRAM macros.

![Routed layout](runs/routed.png)

## Status

The figures below come from the whole sign-off run of commit 1ee642e from a
clean clone (run record r06), whose main figures are recorded in
runs/signoff.csv. The RTL is frozen at commit 7eae39e (r05). Run records and
the table of runs are in runs/.

The block is **not signed off**. The whole run gave 27 passing checks: the
routed layout meets timing in both modes at every corner, and DRC, LVS,
routing, crossings, equivalence, the testbench, coverage, mutants, gate-level
simulation and power pass. Static IR drop is open (signoff/pending), so the
next run of this layout ends SIGNOFF OPEN.

### Targets

The table gives each target of the specification against its measured value.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV | setup slack +67.1 ps | r06 | met |
| Hold | every corner, FF included | +8.0 ps at FF | r06 | met |
| Register clock | 450 MHz, `clk` divided by two, synchronous | timed with `clk`; crossings only at the reset synchronizers | r06 | met |
| Uncertainty | setup 33 ps core, 67 ps register; hold 10 ps | in the SDC, sign-off `sdc` passes | r06 | met |
| Port budgets | link 450 ps, stream 610 ps, AXI4-Lite 1.1 ns | in the SDC, sign-off `sdc` passes; port skew 10.9 ps | r06 | met |
| Scan shift mode | 100 MHz on both clocks | setup +4.49 ns, hold +8.0 ps | r06 | met |
| SLVT share | at most 28% of cells | 5.0% | r06 | met |
| Outline | 3:2, 56% utilization, fixed at RTL freeze | core 183.87 x 275.94 um, die 188.19 x 280.26 um, sized at 56% of the frozen cell area; 60.8% after repair, trees and taps | r05, r06 | met |
| Pin sides | link west, stream east, AXI4-Lite north | floorplan check passes | r06 | met |
| Layers | signals M1 to M7, power M8 and M9 | sign-off `routing` passes | r06 | met |
| Static IR drop | 3% per rail | VDD 8.34%, VSS 33.2% (estimates: typical-only SRAM model) | r06 | **open** |
| Throughput | 13,271 coefficients a 1,000 cycles | 13,690 | bench, r06 | met |
| Fill latency | 20 cycles (specification section 8.1) | 20 | bench, r06 | met |
| Withdrawn macro | no netlist or layout names it | own check passes on netlists, DEF and GDS | r06 | met |
| DRC, LVS | clean | 0 violations, clean | r06 | met |
| Coverage | 90% of lines and branches | 99.5%, 98.4% | r06 | met |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 100% | r06 | met |
| Size | about 50,000 cells planned | 49,340 synthesized, 60,145 placed | r06 | met |

### Closed and open

Closed: the specification, the reference model and the testbench; the full
RTL, frozen; synthesis, floorplan, scan, placement, clock trees, routing and
GDS with the hand-off views; timing in both modes at every corner; DRC, LVS,
crossings and equivalence; `make signoff` from a clean checkout.

Open:

- Static IR drop on both rails (signoff/pending). A grid with M8 straps over
  the rows and interleaved bumps reached VDD 5.95% and VSS 19.1% with clean
  routing, DRC, LVS and slack, but is not merged, because it does not close
  the limit.
- Mutant survivors that no test reaches, each argued from the RTL: the byte-12
  mask comparator of the aligner (proved equivalent by k-induction under the
  link's own limits), a sign FIFO clock gate on the inverted clock (a timing
  difference only), a line-store merge slot and prefetch flag, the test-mode
  inverter of the reset bypass, and the group fields of an abort token.
- Known weakness, found by reasoning: if `rst_n` is asserted in the one cycle
  between a first beat's acceptance at the link register and its arrival at
  the skid head, that packet is not counted in `RESET_LOST`.
- The limits' planned size (`cells = 100000`) is twice the specification's
  50,000; sign-off allows 1.5 times that figure, so the size check is looser
  than the specification intends. The synthesized count (49,340) meets either.
