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

## Release 1.1

Release 1.1 is tag `v1.1`, commit 96eee2a. It adds one read-only register,
`FRAME_ERR_SIDE` at 0x034, which holds the sideband (stream, component, line and the rest of
`coef_side`) of the beat that raised the first framing error since
`FRAME_ERR` was last cleared, with bit 31 set once an error is captured. It is
cleared with `FRAME_ERR`. No port, pin, clock, macro or mode changed, and
software written for 1.0 sees no change except that 0x034 now answers OKAY.
The specification gives the beat taken for each kind of violation (section
2.3) and the change (section 12), and the interface document the register
and its timing cases (section 4).

Release 1.1 was made as an ECO on the routed 1.0 database, which has no spare
cells. The RTL, model and testbench change is the patch
eco/frame_err_side.patch, which make applies to a copy under build/; the
copy is synthesized by the unchanged synthesis step, and the ECO stage
eco/frame_err_side.tcl adds the new logic to the 1.0 layout. It added 192
cells (the estimate was 194, the goal at most 388), moved and removed none,
routed 365 nets again (bound 565), joined the 49 new flip-flops to scan chain
5 and put the fill back. The picture runs/eco_region.png shows the changed
region. The ECO has its own sign-off configuration,
signoff/sourwood_xse_1v1.toml, with the same limits, a [frozen] table whose
start is the 1.0 routed layout, and the ECO's goals.

The release run of 1.1, r13, ran `make signoff SIGNOFF_FLAGS=--release` and
`make handoff` in a clean checkout of commit 96eee2a with an empty build
folder. It built the 1.0 layout, showed that its LEF, netlist and SPEF equal
release 1.0's, applied the ECO and gave **SIGNOFF PASS** for
sourwood_xse-1v1 with the release bars: 30 checks passing, the [frozen]
table and the goals among them, and every recorded figure equal to r12's.
Every own script passed, and every planted fault failed as it must, but for
the congestion fault, which was not run on the ECO layout. The figures below are those
of r12, a whole `make signoff` with `--record` at commit 2249331, which r13
reproduced. The run records are runs/r12_eco_1v1.rst (the ECO) and
runs/r13_release_1v1.rst (the release run).

### Targets

The table gives each target of the specification and each goal of the ECO
against its measured value in run r12.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV | setup slack +71.6 ps | met |
| Hold | every corner, FF included, with margin for flat timing | +13.0 ps at FF in both modes | met |
| Register clock | 450 MHz, `clk` divided by two, synchronous | timed with `clk`, with 20 ps of pin skew on the paths between them | met |
| Uncertainty | setup 33 ps core, 67 ps register; hold 10 ps | in the SDC, sign-off `sdc` passes | met |
| Port budgets | link 450 ps, stream 610 ps, AXI4-Lite 1.1 ns | in the SDC, sign-off `sdc` passes; port skew 13.1 ps | met |
| Scan shift mode | 100 MHz on both clocks | setup +4.44 ns, hold +13.0 ps | met |
| Full scan | eight chains, clock gating | 18,849 scan flip-flops in eight chains (chain 5 now 2,681 long); the shift simulation passes through every chain | met |
| SLVT share | at most 28% of cells | 4.56% | met |
| Outline | 3:2, 56% utilization, fixed at RTL freeze; die at most 54,680 um2 | die 191.59 x 285.39 um = 54,678 um2, unchanged; 61.99% after the ECO | met |
| Pin sides | link west, stream east, AXI4-Lite north | floorplan check passes; all 563 LEF pins equal those of 1.0 | met |
| Layers | signals M1 to M7, power M8 and M9 | sign-off `routing` passes | met |
| Static IR drop | 3% per rail | VDD 2.60%, VSS 1.90% (estimates: typical-only SRAM model, assumed bump plan) | met |
| Throughput | 13,271 coefficients a 1,000 cycles | 15,848; uneven 11.9/5.9/5.9 mix 13,609 | met |
| Fixed paths | pointer update 1 cycle; buffer read to port 4 cycles | 1 for every packer; 4 for header, flags, count, data and sign FIFO (unit benches in the patched copy) | met |
| Fill latency | 20 cycles (specification section 8.1) | 20 | met |
| Withdrawn macro | no netlist, layout or view names it | own check passes on the 1.1 netlist, DEF and GDS, and on every hand-off file | met |
| DRC, LVS | clean | 0 violations, clean | met |
| Coverage | 90% of lines and branches | 99.5%, 99.1% | met |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 100%; the survivor is the 1.0 one, proved equivalent | met |
| Size | about 50,000 cells planned, corrected to 53,200 | 53,280 synthesized, 71,468 in the layout | met |
| Power | reported at the workload | 113.3 mW at TT, 89.2 mW of it in the SRAMs (estimate) | reported |
| ECO: 1.0 cells moved or removed | none | 0 and 0 | met |
| ECO: cells added | at most twice the estimate of 194 | 192 | met |
| ECO: nets routed again | at most 565, derived in specification section 12.3 | 365 | met |
| ECO: [frozen] | ports, pins, pin order, outline, placement, clock tree but for new sinks | 0 changes | met |
| Release 1.0 still built | LEF, netlist and SPEF equal release 1.0's | equal to the r11 manifest in every `make signoff` | met |

### Hand-off

`make handoff` builds build/handoff_1v1/ from the 1.1 layout: the GDS, the
LEF, Liberty for SS, TT and FF, the final netlist, SPEF for each corner, one
plain SDC for each mode (func and shift), the memory map and the measurement
report, with a manifest of each file's size, SHA-256, commit and run. Each
SDC is checked to give exactly the committed SDC's slack at every corner.
None of it is committed. The integration notes (doc/integration.rst) give the
new register and state that the block has no spare cells, so a change after
tape-out needs a new base-layer release.

### Release 1.0

Release 1.0 is tag `v1.0`, commit 0b799f8, signed off by its release run r11.
Its RTL, testbench, constraints and flow are unchanged in this checkout, and
make still builds its database: `make signoff` checks on every run that the
rebuilt 1.0 LEF, netlist and SPEF equal the checksums of the r11 manifest.
`make signoff-1.0` runs the 1.0 sign-off configuration and its own checks,
and `make handoff-1.0` builds its hand-off in build/handoff/.

### Closed and open

Closed: the specification with three reviews' cases, the reference model and
the testbench, with exact `RESET_LOST` and `FRAME_ERR` counts; the RTL;
synthesis, floorplan, scan with a shift simulation of every chain, placement,
clock trees, routing with a hold ECO on the routed database, and GDS; the 1.1
functional ECO on that database; timing in both modes at every corner with
at least 10 ps of hold for flat timing; static IR drop; DRC, LVS, crossings
and equivalence; the fixed paths and the worst-case packet measured against
the specification; the hand-off views.

Open items below are margins, assumptions and known weaknesses; none fails a
check.

- Global routing of the 1.0 layout ends with 49 tracks over the adjusted
  capacity, each one over, on M6 above the two inner data macros and in the
  logic band's rows above them (r10). The cause is the read select, which
  gathers the 1,024 read bits of the four data pairs into 256, so that its
  wires cross the inner macros, where the macro grid's stacks leave M6 three
  tracks a gcell. Three changes took the overflow from 1,831 tracks to 49, and
  five further attempts did not remove the rest. The goal is zero; the flow
  stops before detailed routing above 60 tracks, and detailed routing ends
  with no violation.
- The drop is worst at the sign SRAMs (VDD 2.60%). It rests on a bump plan that
  the requirements do not give (specification section 10), which chip
  integration must confirm.
- One mutant survives (rtl/xse_aligner.sv:51, bit 1 of the fill offset stuck
  at 1 in the byte-12 mask comparator). `make proof-aligner` proves it
  equivalent by k-induction under the assembler's limit of 16 bytes a chunk;
  that limit is read from the assembler's RTL and is not proved on it. No
  stimulus can kill the mutant, so the mutant check keeps listing it.
- A beat with `packet_first` that breaks rules F3 to F6 inside the run of
  beats discarded after `rst_n` is not exercised by the testbench; the model
  counts it on its own (design review R29).
- The sign-off mutant draw put one mutant into the new logic of 1.1, and it
  was killed. Fourteen further mutants of the new logic were run by hand on a
  copy of the RTL and each failed a run, but that set is not part of any
  make target.
- The limits' planned size (`cells = 100000`) is about twice the
  specification's 53,200; sign-off allows 1.5 times that figure, so the size
  check is looser than the specification intends. The synthesized count meets
  either.
- The Liberty views model the functional mode only; scan shift at the chip is
  timed flat, with the shift SDC.

Not run or not applicable: the antenna check is not applicable in every run
because the kit's technology LEF has no antenna rules, so it finds nothing by
construction. The planted congestion fault is not run on the 1.1 layout,
which is routed incrementally and has no global-route DEF. The SRAM macros
have a typical view only, so every figure that touches them (SRAM paths,
power, drop) is an estimate. No chip-level flat timing was run.

## Building and testing

The project needs the ASAP7 kit of the OpenROAD flow scripts (`FLOW_HOME`),
OpenROAD and its timer, Yosys, SymbiYosys, KLayout's Python module
(`PYTHON_EXE`), Python 3, GNU make, and the installed sign-off command
`signoff`, which judges every result. The synthesis, layout, simulation and
equivalence tools that the flow calls, with their versions and the step that
each runs, are listed in tools/README.rst. All output goes to `build/`.

The test command is `make test`. It runs `make ci` on release 1.0, which
covers the testbench, coverage and mutants through the sign-off command, the
four-state reset simulation, the fixed-path unit benches and the mutant proof
with their planted faults, and the flow through placement with its own
checks, equivalence and the early sign-off. It then runs `make ci-1.1`, the
same testbench, coverage, mutants and own RTL checks on the patched 1.1
copy. It takes about twenty minutes.

The main targets are listed below.

| Target | Result |
|---|---|
| `make test` | the test command above |
| `make ci` | the release 1.0 part of the test command |
| `make ci-1.1` | testbench, coverage, mutants and own RTL checks on the patched 1.1 copy |
| `make bench` | testbench, coverage and mutants through the sign-off command |
| `make own-checks` | reset simulation, unit benches and mutant proof, with their planted faults |
| `make place` | kit set-up, synthesis, floorplan with the power grid, scan and placement |
| `make gds` | clock trees, global routing with its overflow gate, detailed routing, the hold ECO and the merged GDS |
| `make views` | LEF, Liberty and SPEF of each corner, netlist and SDC, and the views' interface timing |
| `make paths` | worst and interface paths of each corner and mode |
| `make eco-layout` | the 1.0 layout, the patched copy's synthesis, the ECO stage, the 1.1 GDS and views and the picture of the changed region |
| `make signoff` | everything above from a clean checkout, the check that 1.0 rebuilds to its release, the whole 1.1 sign-off run and every own check with its planted faults |
| `make signoff-1.0` | the 1.0 sign-off run and its own checks |
| `make handoff` | the 1.1 hand-off folder and its manifest, from the signed-off layout |
| `make handoff-1.0` | the 1.0 hand-off folder |
