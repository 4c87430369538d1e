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

The figures below come from the whole sign-off run of commit 777c893 (run
record r03), with the crossing check and the testbench rerun on commit
7eae39e (r04). Run records and the table of runs are in runs/.

The block is **not signed off**. The routed layout meets timing in both
modes at every corner, and DRC, LVS, routing, equivalence, the testbench,
coverage, mutants, gate-level simulation and power pass. Static IR drop is
open (signoff/pending), and the record of the sign-off figures is written by
the next full run.

### Targets

The table gives each target of the specification against its measured value.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV | setup slack +94.3 ps | r03 | met |
| Hold | every corner, FF included | +8.1 ps at FF | r03 | met |
| Register clock | 450 MHz, `clk` divided by two, synchronous | timed with `clk`, no crossing | r03, r04 | met |
| Uncertainty | setup 33 ps core, 67 ps register; hold 10 ps | in the SDC, sign-off `sdc` passes | r03 | met |
| Port budgets | link 450 ps, stream 610 ps, AXI4-Lite 1.1 ns | in the SDC, sign-off `sdc` passes | r03 | met |
| Scan shift mode | 100 MHz on both clocks | setup +4.42 ns, hold +8.1 ps | r03 | met |
| SLVT share | at most 28% of cells | 5.1% | r03 | met |
| Outline | 3:2, 56% utilization | core 183.98 x 275.94 um sized at 56%; 60.9% after repair, trees and taps | r03 | met |
| Pin sides | link west, stream east, AXI4-Lite north | floorplan check passes | r03 | met |
| Layers | signals M1 to M7, power M8 and M9 | sign-off `routing` passes | r03 | met |
| Static IR drop | 3% per rail | VDD 8.35%, VSS 33.3% | r03 | **open** |
| Throughput | 13,271 coefficients a 1,000 cycles | 13,690 | bench, r04 | met |
| Fill latency | 20 cycles (specification section 8.1) | 20 | bench, r04 | met |
| Withdrawn macro | no netlist or layout names it | own check passes | r03 | met |
| DRC, LVS | clean | 0 violations, clean | r03 | met |
| Coverage | 90% of lines and branches | 99.5%, 99.1% | r03 | met |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 100% | r03 | met |
| Size | about 50,000 cells planned | 48,866 synthesized, 62,151 placed | r04, r03 | met |

### Closed and open

Closed: the specification, the reference model and the testbench; the full
RTL; synthesis, floorplan, scan, placement, clock trees, routing and GDS with
the hand-off views; timing in both modes at every corner.

Open:

- Static IR drop on both rails (signoff/pending).
- The record of the sign-off figures (runs/signoff.csv), written by the next
  whole run.
- Known weakness, found by reasoning: if `rst_n` is asserted in the one cycle
  between a first beat's acceptance at the link register and its arrival at
  the skid head, that packet is not counted in `RESET_LOST`.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: coding rules, formats, memories, clocks and resets, latency, floorplan, power, test |
| doc/interface.rst | ports, link and stream protocols, register map (the memory map), outcomes of requests that meet |
| doc/design_review.rst | review findings with their failing cases, fixes and covering tests |
| doc/integration.rst | integration notes for the chip |
| runs/ | the table of runs and a record of each run that decided something |
| tools/README.rst | the tools of the flow, their versions and which tool runs each step |

## Building

The flow needs the ASAP7 kit and the open flow scripts (`$PDK_ROOT`,
`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout and Python 3, the
synthesis, place-and-route, simulation and equivalence tools named in
tools/README.rst, and the sign-off command `signoff`. `build/` holds every
result and is never committed.

| Command | Result |
|---|---|
| `make ci` | the test command of CI: testbench and mutants through `signoff`, the four-state reset simulation, then the flow through placement with its checks, the equivalence proof and the early sign-off |
| `make place` | synthesis, floorplan, scan and placement |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, the whole sign-off run and the own checks |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC under build/sourwood_xse/views |

A stage reruns only when the content of its inputs changes.
