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

The figures below come from `make signoff` run on a clean clone of commit
096be02 (run record r09), recorded in runs/signoff.csv. The RTL was frozen
again at commit b41cb60 after the second review of the plan (r07). Run
records and the table of runs are in runs/.

That run ended **SIGNOFF PASS** with 28 checks passing, the lock comparison
included, and the project's own scripts passed: the routed checks of the
floorplan, scan, utilization, SLVT share, clock skew and insertion delay,
bump points and withdrawn macro, and the scan shift through all eight chains,
each with its planted faults failing as they must. The four-state reset
simulation runs in CI. **The block is signed off** at that commit.

### Targets

The table gives each target of the specification against its measured value.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV | setup slack +114.5 ps | r09 | met |
| Hold | every corner, FF included | +4.9 ps at FF | r09 | met |
| Register clock | 450 MHz, `clk` divided by two, synchronous | timed with `clk`, with 20 ps of pin skew on the paths between them | r09 | met |
| Uncertainty | setup 33 ps core, 67 ps register; hold 10 ps | in the SDC, sign-off `sdc` passes | r09 | met |
| Port budgets | link 450 ps, stream 610 ps, AXI4-Lite 1.1 ns | in the SDC, sign-off `sdc` passes; port skew 14.6 ps | r09 | met |
| Scan shift mode | 100 MHz on both clocks | setup +4.42 ns, hold +4.9 ps | r09 | met |
| Full scan | eight chains, clock gating | 18,800 scan flip-flops in eight chains; the shift simulation passes through every chain | r09 | met |
| SLVT share | at most 28% of cells | 7.0% | r09 | met |
| Outline | 3:2, 56% utilization, fixed at RTL freeze | core 187.27 x 281.07 um, die 191.59 x 285.39 um, sized at 56% of the frozen cell area; 61.5% after repair, trees and taps | r07, r09 | met |
| Pin sides | link west, stream east, AXI4-Lite north | floorplan check passes | r09 | met |
| Layers | signals M1 to M7, power M8 and M9 | sign-off `routing` passes | r09 | met |
| Static IR drop | 3% per rail | VDD 2.80%, VSS 1.80% (estimates: typical-only SRAM model, assumed bump plan) | r09 | met |
| Throughput | 13,271 coefficients a 1,000 cycles | 15,848; uneven 11.9/5.9/5.9 mix 13,593 | bench, r09 | met |
| Fill latency | 20 cycles (specification section 8.1) | 20 | bench, r09 | met |
| Withdrawn macro | no netlist or layout names it | own check passes on netlists, DEF and GDS | r09 | met |
| DRC, LVS | clean | 0 violations, clean | r09 | met |
| Coverage | 90% of lines and branches | 99.5%, 99.1% | r09 | met |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 100% | r09 | met |
| Size | about 50,000 cells planned, corrected to 53,200 | 53,200 synthesized, 66,903 placed | r09 | met |

### Closed and open

Closed: the specification with the second review's cases (R14 to R18), the
reference model and the testbench; the RTL, frozen again; synthesis,
floorplan, scan with a shift simulation of every chain, placement, clock
trees, routing and GDS with the hand-off views; timing in both modes at every
corner; static IR drop; DRC, LVS, crossings and equivalence; `make signoff`
from a clean checkout.

Open items below are margins, assumptions and known weaknesses; none fails a
check.

Open:

- Hold at FF is +4.9 ps, at the count SRAMs' data pins. Raising the routing
  stage's hold margin did not move it (r07), and a top's flat timing may read
  a few picoseconds worse than the block's own.
- The drop is worst at the sign SRAMs (VDD 2.80%). It rests on a bump plan
  that the requirements do not give (specification section 10), which chip
  integration must confirm.
- One mutant survives (rtl/xse_aligner.sv:51, bit 1 of the fill offset stuck
  at 1 in one byte-mask comparator). It can change only a byte at or just
  above the fill offset, and those bytes are zero in every window that the
  testbench reaches. A k-induction proof run outside the flow found the same
  mutant in the byte-12 comparator equivalent under the assembler's limits;
  that proof is not in the repository, and no test was found that kills it.
- Known weakness, found by reasoning: a packet whose first beat is accepted
  at the link register in the last cycles before the synchronized core reset
  may be left out of `RESET_LOST`; the testbench accepts either count there.
- The limits' planned size (`cells = 100000`) is about twice the
  specification's 53,200; sign-off allows 1.5 times that figure, so the size
  check is looser than the specification intends. The synthesized count meets
  either.

## Building and testing

The project needs the ASAP7 kit of the OpenROAD flow scripts (`FLOW_HOME`),
OpenROAD, Yosys, KLayout's Python module (`PYTHON_EXE`), Python 3, GNU make,
and the installed sign-off command `signoff`, which judges every result. The
synthesis, layout, simulation and equivalence tools that the flow calls, with
their versions and the step that each runs, are listed in tools/README.rst.
All output goes to `build/`.

The test command is `make ci`. It runs the testbench, coverage and mutants
through the sign-off command, the four-state reset simulation with its planted
faults, and the flow through placement with its own checks, equivalence and the
early sign-off. It takes about ten minutes.

The main targets are listed below.

| Target | Result |
|---|---|
| `make ci` | the test command above |
| `make bench` | testbench, coverage and mutants only |
| `make place` | kit set-up, synthesis, floorplan with the power grid, scan and placement |
| `make gds` | clock trees, routing and the merged GDS |
| `make views` | LEF, Liberty and SPEF of each corner, netlist and SDC |
| `make signoff` | everything above from a clean checkout, the whole sign-off run and the own routed checks with their planted faults |
