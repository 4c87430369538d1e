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

## Release 1.4

Release 1.4 is a new layout of the RTL of release 1.3, made to bring power
back under 113.3 mW and global routing to zero overflow, each at its
measured cause (run record r18). On the 1.2 layout the flip-flops were the
largest part of the logic's power, and the 4,017 with an enable were clocked
at every edge, so synthesis now turns enables shared by eight bits or more
into clock gates (specification section 6.4). The global-route overflow of
1.2 lay on M6 over the inner data macros, crossed by the read data of the
outer pairs, whose capture registers the placer had drawn up to 70 um
towards the read select. Each pair's capture registers now stay in the
pair's channel, the band's first rows above the inner macros are kept free
for the select and the next ones filled to 60% at most (specification
section 9), and global routing keeps 15% of M4 to M7 in reserve against 25%
of M2 and M3. After the tree is built, neighbouring clock leaves more than
30 ps apart are evened out with a delay buffer. The testbench and model are
those of release 1.3, the pins those of the 1.0 abstract.

The run r18 (`make signoff SIGNOFF_FLAGS=--record` with the flow of commit
b7a9424) passed every check of the sign-off command with every goal met
(SIGNOFF PASS), and every own check and planted fault: power 111.79 mW,
setup +80.8 ps at SS, hold +13.7 ps at FF in both modes, no global-route
overflow, cell area 11,225 um2, 1,687 hold buffers. The changes were
reviewed with concrete cases (design review R43 to R62). Release 1.4 is tag
`v1.4`, commit b6fbf9b. Its release run r19 rebuilt the layout in a clean
checkout with an empty build folder and ran `make signoff
SIGNOFF_FLAGS=--release` and `make handoff`: SIGNOFF PASS, every figure equal
to r18's, the GDS equal byte for byte, every own check and planted fault
passing. The DRC check passed at seeds 1 to 9 on that GDS. The run records
are runs/r18_base_layer_1v4.rst (the measurements, the diagnosis and the
layout) and runs/r19_release_1v4.rst (the release run).

### Targets

The table gives the targets of the specification and of release 1.4, with
the figures of the release run r19 at commit b6fbf9b, which equal run r18's.
Figures that touch the SRAMs rest on their typical-only view and are
estimates.

| Target | Specification or goal | Measured (r19) | Status |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV | setup slack +80.8 ps (goal at least +71.6) | met |
| Hold | every corner, FF included; at least +13 ps at FF in both modes | +13.7 ps at FF in func and shift | met |
| Register clock | 450 MHz, `clk` divided by two, synchronous | timed with `clk`, with 20 ps of pin skew on the paths between them | met |
| Uncertainty | setup 33 ps core, 67 ps register; hold 10 ps | in the SDC, sign-off `sdc` passes | met |
| Port budgets | link 450 ps, stream 610 ps, AXI4-Lite 1.1 ns | in the SDC, sign-off `sdc` and `clocks` pass; port skew 24.2 ps | met |
| Scan shift mode | 100 MHz on both clocks | setup +4.4 ns, hold +13.7 ps | met |
| Full scan | eight chains, clock gating | 18,849 scan flip-flops in eight chains; the shift simulation passes through every chain | met |
| Hold buffers | at most 2,800 | 1,687 (134.1 um2) | met |
| Cell area | at most 11,600 um2, spare cells included | 11,225 um2 | met |
| Power | at most 113.3 mW at the workload (1.3: 113.77) | 111.79 mW, 89.0 mW of it in the SRAMs (estimate) | met |
| Global-route overflow | 0 tracks (1.3: 64) | 0 | met |
| Spare-cell reach | every site within 25 um (Manhattan) of a group | 79 groups, 948 cells, worst site 23.0 um | met |
| LEF outline and pins | equal to 1.0's | SIZE and all 563 pins equal the 1.0 table | met |
| Clock plan bars | specification section 6.4 | insertion 295 ps, spread 67 ps, leaf skew 29.4 ps, SRAM lead 37 to 49 ps at SS and 21.6 to 33.8 ps at FF, `axil_clk` +35 ps | met |
| SLVT share | at most 28% of cells | 4.08% | met |
| Outline | 3:2, 56% utilization, fixed at RTL freeze; die at most 54,680 um2 | die 191.59 x 285.39 um = 54,678 um2; 60.44% | met |
| Pin sides | link west, stream east, AXI4-Lite north | floorplan check passes | met |
| Layers | signals M1 to M7, power M8 and M9 | sign-off `routing` passes | met |
| Static IR drop | 3% per rail | VDD 2.61%, VSS 1.90% (estimates, assumed bump plan) | met |
| Throughput | 13,271 coefficients a 1,000 cycles | 15,848; uneven 11.9/5.9/5.9 mix 13,609 | met |
| Fill latency | 20 cycles (specification section 8.1) | 20 | met |
| Withdrawn macro | no netlist, layout or view names it | own check passes on the netlists, DEF and GDS | met |
| DRC, LVS | clean | 0 violations on the 116 of 580 windows sampled by r19 and by each of seeds 1 to 9, LVS clean | met on the samples |
| Coverage | 90% of lines and branches | sign-off `coverage` passes (99.5% of lines) | met |
| Mutants | 85% of 30, 70% of 20 in control | sign-off `mutants` passes; fifteen hand mutants of the counter logic each killed (`make hand-mutants`, r19) | met |
| Testbench seeds | every test passes at seeds 1 to 64 | 768 of 768 runs pass (`make seeds`, r19), and under the event simulator on the same RTL and testbench (r16) | met |
| Size | about 50,000 cells planned, corrected to 53,200 | 51,121 synthesized, 60,799 placed in the layout | met |

### Releases 1.0 to 1.3

Release 1.0 is tag `v1.0`, commit 0b799f8 (release run r11), release 1.1 is
tag `v1.1`, commit 96eee2a (release run r13), release 1.2 is tag `v1.2`,
commit 0554e8c (release run r15), and release 1.3 is tag `v1.3`, commit
98d94af (release run r17). Each is built from its own commit:
`make release-build RELEASE=1.0`, `1.1`, `1.2`, `1.3` or `1.4` clones this
repository into build/release_1v0 and so on, checks out the release commit,
runs that commit's `make signoff` and `make handoff`, and compares the
hand-off files with the release's sums (releases/). The 1.1 rebuild of run
r14 matched its manifest, with the GDS dates cleared and the SRAM derate
lines sorted, which moved from run to run in those releases; release 1.2 and
later write them without dates and sorted. After the 1.4 changes, the
rebuilds of 1.2 and 1.3 equal their sums in every file (run record r19). A
rebuild takes 25 to 35 minutes. Release 1.3 is
the layout of release 1.2 signed off again with a corrected testbench (run
records r16 and r17); it missed the power and overflow goals of 1.2, which
release 1.4 meets.

### Hand-off

`make handoff` builds build/handoff/ from the signed-off layout: the GDS, the
LEF, Liberty for SS, TT and FF, the final netlist, SPEF for each corner, one
plain SDC for each mode (func and shift), the memory map and the measurement
report, with a manifest of each file's size, SHA-256, commit and run. The GDS
is written without dates and the SDCs with sorted derates, so a rebuild gives
the same bytes. None of it is committed. The integration notes
(doc/integration.rst) give the interface timing of the 1.4 views and the
spare cells.

### Closed and open

Closed: the specification with the reviews' cases, among them R31 to R37 and
R43 to R62 on the clock plan and floorplan and R38 to R42 on the testbench's
reset accounting and stimulus; the reference model and the testbench,
passing every test at seeds 1 to 64 in both simulators; the RTL with
`FRAME_ERR_SIDE`; synthesis with inferred clock gates, floorplan with the
1.0 pins and the capture regions, scan, placement with spare cells, the
clock tree planned for hold, scan order along the tree, routing with a hold
ECO on the routed database, and GDS; timing in both modes at every corner
with at least 13 ps of hold at FF; power under its goal; global routing
without overflow; static IR drop; DRC on the sampled windows, LVS, crossings
and equivalence; the rebuilds of releases 1.1, 1.2 and 1.3.

Open items follow. None fails a target of release 1.4; they are margins,
assumptions and known weaknesses.

- The sign FIFO's 184 gated trees span the FIFO, whose placer groups it by
  bit (250 buffers and 18.6 mm of clock wire in 1.4, 0.02 mW). They are the
  knot in the 1.2 clock-tree picture and were not changed.
- The SRAM lead at FF (21.6 ps against a bar of 20) and the `axil_clk` offset
  at SS (+34.8 ps against 40) stand close to their bars. The leaf evening-out
  can take back part of an input register's lead, which hold repair then
  pads (design review R55).
- Gating the SRAMs' clocks while a macro is idle would save up to about 32 mW
  by the SRAM view, which charges its clock pin on every edge; it needs an
  RTL change and was not made.
- The DRC check samples 116 of the die's 580 10-um windows a run, drawn by its
  seed, so "DRC 0" above holds for the windows judged. Seeds 1 to 9 ran on
  the 1.4 GDS (as `make drc-seeds` runs them), each with its own output
  folder, and each passed; the union of the samples was not counted.
- The drop is worst at the sign SRAMs (VDD 2.61% in 1.2 and 1.4). It rests on a bump plan that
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
construction. `make seeds-event` was not run again for release 1.4, whose
RTL, testbench and model equal release 1.3's. No metal-only change has yet been made with the spare cells. No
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
| `make release-build RELEASE=1.0`, `1.1`, `1.2`, `1.3` or `1.4` | a released version rebuilt from its commit and compared with its hand-off sums |
| `make hand-mutants` | the fifteen hand mutants of the counter logic against the testbench, outside CI |
| `make seeds` | every test of the testbench at seeds 1 to 64 with the sign-off bench's simulator, and a table of failures by test and seed, outside CI |
| `make seeds-event`, `make seeds-event-listed` | the same table under the event simulator, and the sign-off bench's own runs as listed in design.json, outside CI |
