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

## Release 1.3

Release 1.3 is the layout of release 1.2 signed off again with a corrected
testbench. The 1.2 testbench ran each test at one seed. Run at seeds 1 to 64
(`make seeds`), every test passed but `core_reset`, which failed at 11 seeds,
and under the event simulator at 12 others. Each cause lay in the
testbench's reset accounting or in its stimulus, none in the RTL (design
review R38 to R42, run record r16), so no ECO was made and no spare cell is
used. The interface document now states which band lines of a packet lost to
`rst_n` count in `NOSLOT_ERR` (section 2), and the specification how a broken
first beat inside the discard run after `rst_n` counts (section 2.3, R29).
The corrected testbench passes every test at seeds 1 to 64 in both
simulators, and its sign-off runs take `core_reset` at 20 seeds and the other
reset tests at three each. The RTL, the flow, the pins and the layout are
those of release 1.2.

Release 1.3 is **not signed off**, for the same two misses as release 1.2,
which this release does not address: power at the workload reads 113.77 mW
against the goal of 113.3 mW, and global routing ends 64 tracks over the
adjusted capacity against a goal of zero. Both stay listed in
signoff/pending. The run r16 (`make signoff SIGNOFF_FLAGS=--record` at
commit 10f9ee4) passed every check of the sign-off command but the open power
goal, and every own check. Its GDS, netlist and LEF equal the release 1.2
hand-off byte for byte, and every recorded figure equals r14's.
Release 1.3 is tag `v1.3`, commit 98d94af. Its release run r17 rebuilt the
layout in a clean checkout with an empty build folder and ran `make signoff
SIGNOFF_FLAGS=--release` and `make handoff`. Every figure equals r14's, every
check and own check passed but the open power goal, which fails the release
bars, so the verdict is SIGNOFF FAIL. The hand-off equals release 1.2's byte
for byte but for the interface document. The run records are
runs/r16_bench_1v3.rst (the testbench, its failures and fixes, and the
sign-off) and runs/r17_release_1v3.rst (the release run).

### Targets

The table gives the targets of the specification, the goals of the release
(those of 1.2) and the own checks' figures, from the release run r17 at
commit 98d94af, whose layout figures equal those of the 1.2 layout (r14). The
seed figures are from run r16. Figures that touch the SRAMs rest on their
typical-only view and are estimates.

| Target | Specification or goal | Measured (r17) | Status |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV | setup slack +74.1 ps (1.0: +71.6) | met |
| Hold | every corner, FF included; at least +13 ps at FF in both modes | +13.5 ps at FF in func and shift | met |
| Register clock | 450 MHz, `clk` divided by two, synchronous | timed with `clk`, with 20 ps of pin skew on the paths between them | met |
| Uncertainty | setup 33 ps core, 67 ps register; hold 10 ps | in the SDC, sign-off `sdc` passes | met |
| Port budgets | link 450 ps, stream 610 ps, AXI4-Lite 1.1 ns | in the SDC, sign-off `sdc` and `clocks` pass; port skew 28.7 ps | met |
| Scan shift mode | 100 MHz on both clocks | setup +4.4 ns, hold +13.5 ps | met |
| Full scan | eight chains, clock gating | 18,849 scan flip-flops in chains of 2,639 (six), 2,638 and 377; the shift simulation passes through every chain | met |
| Hold buffers | at most 2,800, a quarter of 1.0's 11,209 | 1,264 (93.2 um2): 1,009 at the tree step, 103 at global route, 152 in the routed ECO | met |
| Cell area | at most 11,600 um2, spare cells included (1.1: 12,041) | 11,376 um2 | met |
| Power | at most 113.3 mW at the workload (1.1: 113.3) | 113.77 mW, 89.2 mW of it in the SRAMs (estimate) | **missed, listed open** |
| Global-route overflow | 0 tracks (1.0: 49) | 64 tracks on 57 gcell edges, all with free tracks | **missed, listed open** |
| Spare-cell reach | every site within 25 um (Manhattan) of a group | 79 groups, 948 cells, worst site 22.2 um | met |
| LEF outline and pins | equal to 1.0's | SIZE and all 563 pins equal the 1.0 table | met |
| Clock plan bars | specification section 6.4 | insertion 298 ps, spread 64 ps, leaf skew 39 ps, SRAM lead 38 to 49 ps at SS and 20.4 to 30.4 ps at FF, `axil_clk` +22 ps | met |
| SLVT share | at most 28% of cells | 3.98% | met |
| Outline | 3:2, 56% utilization, fixed at RTL freeze; die at most 54,680 um2 | die 191.59 x 285.39 um = 54,678 um2; 60.73% | met |
| Pin sides | link west, stream east, AXI4-Lite north | floorplan check passes | met |
| Layers | signals M1 to M7, power M8 and M9 | sign-off `routing` passes | met |
| Static IR drop | 3% per rail | VDD 2.61%, VSS 1.90% (estimates, assumed bump plan) | met |
| Throughput | 13,271 coefficients a 1,000 cycles | 15,848; uneven 11.9/5.9/5.9 mix 13,609 | met |
| Fill latency | 20 cycles (specification section 8.1) | 20 | met |
| Withdrawn macro | no netlist, layout or view names it | own check passes on the netlists, DEF and GDS | met |
| DRC, LVS | clean | 0 violations on the sampled windows (116 of 580 a run, in r17, and in r15 with seeds 1 to 9 on the same GDS), LVS clean | met |
| Coverage | 90% of lines and branches | sign-off `coverage` passes | met |
| Mutants | 85% of 30, 70% of 20 in control | sign-off `mutants` passes; fifteen hand mutants of the counter logic each killed (`make hand-mutants`) | met |
| Testbench seeds | every test passes at seeds 1 to 64 | 768 of 768 runs pass, in each simulator (`make seeds`, `make seeds-event`) | met |
| Size | about 50,000 cells planned, corrected to 53,200 | 53,280 synthesized, 62,485 placed in the layout | met |

### Releases 1.0, 1.1 and 1.2

Release 1.0 is tag `v1.0`, commit 0b799f8 (release run r11), release 1.1 is
tag `v1.1`, commit 96eee2a (release run r13), and release 1.2 is tag `v1.2`,
commit 0554e8c (release run r15). Each is built from its own commit:
`make release-build RELEASE=1.0`, `1.1` or `1.2` clones this repository into
build/release_1v0, build/release_1v1 or build/release_1v2, checks out the
release commit, runs that commit's `make signoff` and `make handoff`, and
compares the hand-off files with the release's sums (releases/). The 1.1
rebuild was run once for release 1.2: its LEF, netlist, Liberty, SPEF and
documents equal the r13 manifest, and its GDS and two SDCs equal it once the
GDS dates are cleared and the SRAM derate lines sorted, which moved from run
to run in those releases (run record r14). A rebuild takes about 25 minutes.
Release 1.3 builds the same layout as 1.2 from the current sources, and
`make release-build RELEASE=1.3` rebuilds commit 98d94af and compares it with
releases/1v3.sha256.

### Hand-off

`make handoff` builds build/handoff/ from the signed-off layout: the GDS, the
LEF, Liberty for SS, TT and FF, the final netlist, SPEF for each corner, one
plain SDC for each mode (func and shift), the memory map and the measurement
report, with a manifest of each file's size, SHA-256, commit and run. The GDS
is written without dates and the SDCs with sorted derates, so a rebuild gives
the same bytes. None of it is committed. The integration notes
(doc/integration.rst) give the interface timing of the 1.2 views, which grew
with the longer trees, and the spare cells.

### Closed and open

Closed: the specification with the reviews' cases, among them R31 to R37 on
the clock plan and R38 to R42 on the testbench's reset accounting and
stimulus; the reference model and the testbench, passing every test at seeds
1 to 64 in both simulators; the RTL with `FRAME_ERR_SIDE`; synthesis, floorplan with the 1.0 pins, scan, placement with
spare cells, the clock tree planned for hold, scan order along the tree,
routing with a hold ECO on the routed database, and GDS; timing in both modes
at every corner with at least 13 ps of hold at FF; static IR drop; DRC, LVS,
crossings and equivalence; the hand-off views; the rebuild of release 1.1.

Open items follow. The first two fail a goal and are listed in
signoff/pending; the rest are margins, assumptions and known weaknesses.

- Power at the workload is 113.77 mW against the goal of 113.3 mW. The clock
  network takes 6.4 mW with the SRAM and input-register leads built into the
  tree, and saving 10,000 hold buffers did not make up for it. Giving slack
  back for power changed nothing, clusters of 40 um took 1 mW off, and a
  smaller SRAM lead cost power and setup (run record r14, section 5).
- Global routing ends 64 tracks over the adjusted capacity (goal 0), on M6 at
  the channel-side pin edges of the two inner data macros and the rows above
  them, where the read select gathers. Every edge has free tracks below the
  25% adjustment and detailed routing ends with no violation. More router
  rounds, a keep-out above the inner pairs (which cost 13 ps of setup) and
  fewer via columns over the macros did not remove it. The flow's overflow
  gate stands at zero and lets the layout pass only while the pending list
  names the miss.
- The DRC check samples 116 of the die's 580 10-um windows a run, drawn by its
  seed, so "DRC 0" above holds for the windows judged. The release run r15
  added seeds 1 to 9 on the same GDS (`make drc-seeds`), each with its own
  output folder, and each passed; the union of the samples was not counted.
- The drop is worst at the sign SRAMs (VDD 2.61%). It rests on a bump plan that
  the requirements do not give (specification section 10), which chip
  integration must confirm.
- One mutant survives (rtl/xse_aligner.sv:51, bit 1 of the fill offset stuck
  at 1 in the byte-12 mask comparator). `make proof-aligner` proves it
  equivalent by k-induction under the assembler's limit of 16 bytes a chunk;
  that limit is read from the assembler's RTL and is not proved on it.
- A seed names a different scenario in the two simulators, since their
  random generators differ and the event simulator gives each process of the
  testbench its own. The seed tables of the two are therefore two samples,
  not one sample run twice. The sign-off bench check uses the cycle-based
  simulator.
- One band line of a packet lost to `rst_n` may or may not count in
  `NOSLOT_ERR` (interface section 2), and the testbench accepts both. The
  `held_noslot` case reaches the uncounted side; no case is built to reach
  the counted one.
- The limits' planned size (`cells = 100000`) is about twice the
  specification's 53,200; sign-off allows 1.5 times that figure, so the size
  check is looser than the specification intends. The synthesized count meets
  either.
- The Liberty views model the functional mode only; scan shift at the chip is
  timed flat, with the shift SDC.

Not run or not applicable: the antenna check is not applicable because the
kit's technology LEF has no antenna rules, so it finds nothing by
construction. No metal-only change has yet been made with the spare cells. No
chip-level flat timing was run. The SRAM macros have a typical view only, so
every figure that touches them (SRAM paths, power, drop) is an estimate.

## Building and testing

The project needs the ASAP7 kit of the OpenROAD flow scripts (`FLOW_HOME`),
OpenROAD and its timer, Yosys, SymbiYosys, Verilator, KLayout's Python module
(`PYTHON_EXE`), Python 3, GNU make, git, and the installed sign-off command
`signoff`, which judges every result. The synthesis, layout, simulation and
equivalence tools that the flow calls, with their versions and the step that
each runs, are listed in tools/README.rst. All output goes to `build/`.

The test command is `make test`. It runs `make ci`: the testbench, coverage
and mutants through the sign-off command, the four-state reset simulation,
the fixed-path unit benches and the mutant proof with their planted faults,
and the flow through placement with its own checks (floorplan, scan, spare
cells), equivalence and the early sign-off. It takes about ten minutes.

The main targets are listed below.

| Target | Result |
|---|---|
| `make test` | the test command above |
| `make bench` | testbench, coverage and mutants through the sign-off command |
| `make own-checks` | reset simulation, unit benches and mutant proof, with their planted faults |
| `make place` | kit set-up, synthesis, floorplan with the power grid and the 1.0 pins, scan and placement with spare cells |
| `make gds` | clock trees with scan order, global routing with its overflow gate, detailed routing, the hold ECO and the merged GDS |
| `make views` | LEF, Liberty and SPEF of each corner, netlist and SDC, and the views' interface timing |
| `make paths` | worst and interface paths of each corner and mode |
| `make signoff` | everything above from a clean checkout, the whole sign-off run and every own check with its planted faults |
| `make drc-seeds` | the DRC check with seeds 1 to 9, each with its own output folder |
| `make handoff` | the hand-off folder and its manifest, from the signed-off layout |
| `make release-build RELEASE=1.0`, `1.1`, `1.2` or `1.3` | a released version rebuilt from its commit and compared with its hand-off sums |
| `make hand-mutants` | the fifteen hand mutants of the counter logic against the testbench, outside CI |
| `make seeds` | every test of the testbench at seeds 1 to 64 with the sign-off bench's simulator, and a table of failures by test and seed, outside CI |
| `make seeds-event`, `make seeds-event-listed` | the same table under the event simulator, and the sign-off bench's own runs as listed in design.json, outside CI |
