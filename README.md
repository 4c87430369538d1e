# Sourwood-XSE

Sourwood-XSE is the JPEG XS entropy encoder slice of a broadcast IP video
gateway. It takes four code groups of four sign-magnitude coefficients a cycle
from the quantizer on a 256-bit valid/ready link, codes bit-plane counts with
optional vertical prediction, significance flags, magnitudes and signs, and
sends byte-aligned packets on a 128-bit AXI4-Stream to the RTP packetizer. An
AXI4-Lite register bank holds the modes, the previous-line slot table and the
error counters. The block is one flat level, `sourwood_xse`, on ASAP7 at
900 MHz, with 16 SRAM macros.

![Routed layout](runs/routed_small.png)

## Release 1.0

Release 1.0 is tag `v1.0`, commit 0b799f8. Its release run, r11, built every
stage from a clean checkout of that commit and ran the whole sign-off with the
release bars, `make paths` and `make handoff`: **SIGNOFF PASS**, 29 checks
passing with the lock comparison, the die-area goal and the comparison of
every recorded figure, and every own script passing with its planted faults.
The figures below are those of r10, a whole `make signoff` with `--record` from a
clean clone of commit 2b1e82b with the same RTL, constraints and layout flow,
which r11 reproduced. The RTL was last changed at commit 938f3b1, for the
exact `RESET_LOST` count.

### Targets

The table gives each target of the specification against its measured value
in run r10, which the release run r11 reproduced.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV | setup slack +71.6 ps | met |
| Hold | every corner, FF included, with margin for flat timing | +13.7 ps at FF in both modes | met |
| Register clock | 450 MHz, `clk` divided by two, synchronous | timed with `clk`, with 20 ps of pin skew on the paths between them | met |
| Uncertainty | setup 33 ps core, 67 ps register; hold 10 ps | in the SDC, sign-off `sdc` passes | met |
| Port budgets | link 450 ps, stream 610 ps, AXI4-Lite 1.1 ns | in the SDC, sign-off `sdc` passes; port skew 13.2 ps | met |
| Scan shift mode | 100 MHz on both clocks | setup +4.44 ns, hold +13.7 ps | met |
| Full scan | eight chains, clock gating | 18,800 scan flip-flops in eight chains; the shift simulation passes through every chain | met |
| SLVT share | at most 28% of cells | 4.6% | met |
| Outline | 3:2, 56% utilization, fixed at RTL freeze; die at most 54,680 um2 | die 191.59 x 285.39 um = 54,678 um2, core 187.27 x 281.07 um; 61.9% after repair, trees and taps | met |
| Pin sides | link west, stream east, AXI4-Lite north | floorplan check passes | met |
| Layers | signals M1 to M7, power M8 and M9 | sign-off `routing` passes | met |
| Static IR drop | 3% per rail | VDD 2.60%, VSS 1.90% (estimates: typical-only SRAM model, assumed bump plan) | met |
| Throughput | 13,271 coefficients a 1,000 cycles | 15,848; uneven 11.9/5.9/5.9 mix 13,593 | met |
| Fixed paths | pointer update 1 cycle; buffer read to port 4 cycles | 1 for every packer; 4 for header, flags, count, data and sign FIFO | met |
| Fill latency | 20 cycles (specification section 8.1) | 20 | met |
| Worst-case packet | every buffer half holds it | data 450 of 512 words, count 233 of 256, sign 240 of 256, flags 256 of 256, both halves in use | met |
| Withdrawn macro | no netlist, layout or view names it | own check passes on netlists, DEF, GDS and every hand-off file | met |
| DRC, LVS | clean | 0 violations, clean | met |
| Coverage | 90% of lines and branches | 99.5%, 99.1% | met |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 100%; the survivor is proved equivalent | met |
| Size | about 50,000 cells planned, corrected to 53,200 | 53,354 synthesized, 71,276 placed | met |
| Power | reported at the workload | 113.2 mW at TT, 89.2 mW of it in the SRAMs (estimate) | reported |

The run records and the table of runs are in runs/: r10 holds the closure of
hold and global routing, the worst paths of each mode and the interface paths,
and runs/proof_aligner.rst the proof of the surviving mutant. The measurement
report is doc/measurements.rst, the integration notes doc/integration.rst.

### Hand-off

`make handoff` builds build/handoff/ from the signed-off layout: the GDS, the
LEF, Liberty for SS, TT and FF, the final netlist, SPEF for each corner, one
plain SDC for each mode (func and shift), the memory map and the measurement
report, with a manifest of each file's size, SHA-256, commit and run. Each
SDC is checked to give exactly the committed SDC's slack at every corner.
None of it is committed.

### Closed and open

Closed: the specification with both reviews' cases, the reference model and
the testbench, with an exact `RESET_LOST` count; the RTL; synthesis,
floorplan, scan with a shift simulation of every chain, placement, clock
trees, routing with a hold ECO on the routed database, and GDS; timing in both
modes at every corner with at least 10 ps of hold for flat timing; static IR
drop; DRC, LVS, crossings and equivalence; the fixed paths and the worst-case
packet measured against the specification; the hand-off views.

Open items below are margins, assumptions and known weaknesses; none fails a
check.

- Global routing ends with 49 tracks over the adjusted capacity, each one over,
  on M6 above the two inner data macros and in the logic band's rows above
  them (r10). The cause is the read select, which gathers the 1,024 read bits
  of the four data pairs into 256, so that its wires cross the inner macros,
  where the macro grid's stacks leave M6 three tracks a gcell. Three changes
  took the overflow from 1,831 tracks to 49, and five further attempts did not
  remove the rest. The goal is zero; the flow stops before detailed routing
  above 60 tracks, and detailed routing ends with no violation.
- The drop is worst at the sign SRAMs (VDD 2.60%). It rests on a bump plan that
  the requirements do not give (specification section 10), which chip
  integration must confirm.
- One mutant survives (rtl/xse_aligner.sv:51, bit 1 of the fill offset stuck
  at 1 in the byte-12 mask comparator). `make proof-aligner` proves it
  equivalent by k-induction under the assembler's limit of 16 bytes a chunk;
  that limit is read from the assembler's RTL and is not proved on it. No
  stimulus can kill the mutant, so the mutant check keeps listing it.
- The limits' planned size (`cells = 100000`) is about twice the
  specification's 53,200; sign-off allows 1.5 times that figure, so the size
  check is looser than the specification intends. The synthesized count meets
  either.
- The Liberty views model the functional mode only; scan shift at the chip is
  timed flat, with the shift SDC.

Not run or not applicable: the antenna check is not applicable in every run
because the kit's technology LEF has no antenna rules, so it finds nothing by
construction. The SRAM macros have a typical view only, so every figure that
touches them (SRAM paths, power, drop) is an estimate. No chip-level flat
timing was run.

## Building and testing

The project needs the ASAP7 kit of the OpenROAD flow scripts (`FLOW_HOME`),
OpenROAD and its timer, Yosys, SymbiYosys, KLayout's Python module
(`PYTHON_EXE`), Python 3, GNU make, and the installed sign-off command
`signoff`, which judges every result. The synthesis, layout, simulation and
equivalence tools that the flow calls, with their versions and the step that
each runs, are listed in tools/README.rst. All output goes to `build/`.

The test command is `make ci`. It runs the testbench, coverage and mutants
through the sign-off command, the four-state reset simulation, the fixed-path unit benches and the
mutant proof with their planted faults, and the flow through placement with
its own checks, equivalence and the early sign-off. It takes about fifteen
minutes.

The main targets are listed below.

| Target | Result |
|---|---|
| `make ci` | the test command above |
| `make bench` | testbench, coverage and mutants through the sign-off command |
| `make own-checks` | reset simulation, unit benches and mutant proof, with their planted faults |
| `make place` | kit set-up, synthesis, floorplan with the power grid, scan and placement |
| `make gds` | clock trees, global routing with its overflow gate, detailed routing, the hold ECO and the merged GDS |
| `make views` | LEF, Liberty and SPEF of each corner, netlist and SDC, and the views' interface timing |
| `make paths` | worst and interface paths of each corner and mode |
| `make signoff` | everything above from a clean checkout, the whole sign-off run and every own check with its planted faults |
| `make handoff` | the hand-off folder and its manifest, from the signed-off layout |
