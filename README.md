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

## Release 1.2

Release 1.2 is a new base layer of the same block. The `FRAME_ERR_SIDE`
register of release 1.1 (0x034, the sideband of the beat that raised the
first framing error) is part of the sources, whose testbench and model are
locked. Ports, pins, outline, macros, modes and limits are those of 1.0: the
abstract's 563 pins are placed from the 1.0 pin table (releases/1v0_pins.txt)
and checked against it on every `make signoff`.

The layout has a clock tree planned for hold (specification section 6.4).
The SRAM clock pins are sinks of the `clk` tree, built 40 ps ahead of the
registers at SS, registers fed from data ports are built 20 ps ahead where
their setup allows, the clock gates stand with their registers, the
`axil_clk` tree is delayed to the mean latency of `clk`, and the scan chains
are ordered leaf by leaf along the tree. Hold buffers fell from 11,209 in
1.0 to 1,264. The layout also carries 79 spare-cell groups for metal-only
changes, with every standard-cell site within 25 um of a group (integration
notes, section 10).

Release 1.2 is **not signed off**. The layout run r14 (`make signoff
SIGNOFF_FLAGS=--record` at commit d2c716e) passed every check of the sign-off
command and every own check, but power at the workload reads 113.77 mW
against the release's goal of 113.3 mW, and global routing ends 64 tracks
over the adjusted capacity against a goal of zero. Both stay listed in
signoff/pending after three attempts each (run record r14, section 5), and
the release went on from this layout.
Release 1.2 is tag `v1.2`, commit 0554e8c. Its release run r15 rebuilt the
layout in a clean checkout with an empty build folder and ran `make signoff
SIGNOFF_FLAGS=--release`, `make handoff` and `make drc-seeds`. Every figure
equals r14's, every check and own check passed but the open power goal, which
fails the release bars, so the verdict is SIGNOFF FAIL. The hand-off equals
the r14 build byte for byte. The run records are runs/r14_base_layer_1v2.rst
(the layout, its trials and misses, the 1.1 rebuild) and
runs/r15_release_1v2.rst (the release run).

### Targets

The table gives the targets of the specification, the goals of release 1.2
and the own checks' figures, from run r14. Figures that touch the SRAMs rest
on their typical-only view and are estimates.

| Target | Specification or goal | Measured (r14) | Status |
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
| DRC, LVS | clean | 0 violations on the sampled windows (116 of 580 a run, in r14 and in r15 with seeds 1 to 9), LVS clean | met |
| Coverage | 90% of lines and branches | sign-off `coverage` passes | met |
| Mutants | 85% of 30, 70% of 20 in control | sign-off `mutants` passes; fourteen hand mutants of the 0x034 logic each killed (`make hand-mutants`) | met |
| Size | about 50,000 cells planned, corrected to 53,200 | 53,280 synthesized, 62,485 placed in the layout | met |

### Releases 1.0 and 1.1

Release 1.0 is tag `v1.0`, commit 0b799f8 (release run r11), and release 1.1
is tag `v1.1`, commit 96eee2a (release run r13). Each is built from its own
commit: `make release-build RELEASE=1.0` or `RELEASE=1.1` clones this
repository into build/release_1v0 or build/release_1v1, checks out the
release commit, runs that commit's `make signoff` and `make handoff`, and
compares the hand-off files with the release's sums (releases/). The 1.1
rebuild was run once for release 1.2: its LEF, netlist, Liberty, SPEF and
documents equal the r13 manifest, and its GDS and two SDCs equal it once the
GDS dates are cleared and the SRAM derate lines sorted, which moved from run
to run in those releases (run record r14). It takes about 25 minutes.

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
the clock plan; the reference model and the locked testbench; the RTL with
`FRAME_ERR_SIDE`; synthesis, floorplan with the 1.0 pins, scan, placement with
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
  added seeds 1 to 9 on the release layout (`make drc-seeds`), each with its
  own output folder, and each passed; the union of the samples was not
  counted.
- The drop is worst at the sign SRAMs (VDD 2.61%). It rests on a bump plan that
  the requirements do not give (specification section 10), which chip
  integration must confirm.
- One mutant survives (rtl/xse_aligner.sv:51, bit 1 of the fill offset stuck
  at 1 in the byte-12 mask comparator). `make proof-aligner` proves it
  equivalent by k-induction under the assembler's limit of 16 bytes a chunk;
  that limit is read from the assembler's RTL and is not proved on it.
- A beat with `packet_first` that breaks rules F3 to F6 inside the run of
  beats discarded after `rst_n` is not exercised by the testbench; the model
  counts it on its own (design review R29). It needs a testbench change, and
  the testbench is locked for this release.
- The locked testbench's `core_reset` run fails under the event simulator
  (Poppy) with its own random draws, though it passes in Verilator, which the
  sign-off bench uses; the hand-mutant target therefore builds with Verilator.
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
| `make release-build RELEASE=1.0` or `1.1` | a released version rebuilt from its commit and compared with its hand-off sums |
| `make hand-mutants` | the fourteen hand mutants of the `FRAME_ERR_SIDE` logic against the testbench, outside CI |
