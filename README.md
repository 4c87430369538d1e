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

## Work toward release 2.0

The sources now hold the function of release 1.5: the counter overflow flags
of eco/counter_overflow.patch are folded into rtl/, model/, tb/ and the hand
mutants, so that the testbench and model equal the locked ones of release
2.0. Release 2.0 is a new layout of that function for a 1 GHz speed grade,
signed off at 1 GHz and at 900 MHz on one layout; it is being built, and the
figures below are still those of release 1.5. `make signoff` now builds the
layout from these sources; releases 1.0 to 1.5 are rebuilt from their own
commits with `make release-build`. eco/ stays as the record of the 1.5 ECO.

## Release 1.5

Release 1.5 gives each of the five counters an overflow flag in bit 31, set
when an increment does not fit in 16 bits and kept until the counter is
cleared (interface section 4.2), so that software can tell a saturated error
count from exactly 65,535 events and see that `PACKETS` wrapped. It is a
change of the 1.4 layout in the metal layers alone: 32 of the 1.4 spare
cells were wired into five flag registers, their logic and the read of bit
31, and no cell was added, removed, moved or resized (specification section
12.1, run record r20). The 1.4 sources stay as they are; eco/ holds the
patch of the RTL, model and testbench, the net search that maps the patched
synthesis onto the 1.4 netlist, and the ECO stage.

The run r20 (`make signoff SIGNOFF_FLAGS=--record`, commit be95079) built
1.4 and then 1.5 and signed off both with every own check and planted fault:
SIGNOFF PASS for each. Release 1.5 is tag `v1.5`, commit 6f4e12d. Its
release run r21 rebuilt both from a clean checkout of that commit with `make
signoff SIGNOFF_FLAGS=--release` and `make handoff`: SIGNOFF PASS for 1.4,
and for 1.5 under the release bars with the lock and the record check
passing, every own check and planted fault passing, and the 1.5 GDS equal to
r20's byte for byte. Its hand-off sums are releases/1v5.sha256. The change
was reviewed with concrete cases before its sign-off runs (design review R63
to R77). The run records are runs/r20_eco_1v5.rst (the change, its steps and
figures) and runs/r21_release_1v5.rst (the release run).

### Targets

The table gives the targets of release 1.5 and of the specification, with
the figures of run r20 at commit be95079, which the release run r21 at
commit 6f4e12d repeats. Figures that
touch the SRAMs rest on their typical-only view and are estimates.

| Target | Specification or goal | Measured (r20) | Status |
|---|---|---|---|
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 (sign-off `frozen`); 32 spare cells wired | met |
| Nets rerouted | at most twice the estimate of 84 written before the ECO, 168 | 83 (78 with changed pins, 5 moved by the router) | met |
| Setup at SS | at least +71.6 ps (1.4: +80.8) | +81.0 ps | met |
| Hold at FF, func and shift | at least +13 ps (1.4: +13.7) | +13.7 ps; new paths at least +17.6 ps | met |
| Power at the workload | at most 113.3 mW (1.4: 111.79) | 111.80 mW (estimate) | met |
| Cell area, spare cells included | at most 11,600 um2 (1.4: 11,225) | 11,225 um2 | met |
| Global-route overflow after the ECO | 0 | 0 | met |
| GDS layers that differ from 1.4's | metal and via layers only, each named | M1 to M7 and V1 to V6; no layer below M1 (`make eco-layers`) | met |
| Clock plan bars | specification section 6.4 | insertion 295 ps, spread 67 ps, leaf skew 29.4 ps, SRAM lead 36.9 to 48.6 ps at SS and 21.5 to 33.8 ps at FF, `axil_clk` +34.8 ps | met |
| Spare reach of the groups left | reported | 72 whole groups, worst site 51.5 um; 758 logic spare cells free | reported |
| LEF outline and pins | equal to 1.0's (563 pins) | SIZE and all 563 pins equal the 1.0 table | met |
| DRC, LVS | clean, DRC at seeds 1 to 9 | 0 violations on the sampled windows of r20 and of seeds 1 to 9, LVS clean | met on the samples |
| Equivalence | ECO netlist equal to the patched RTL | sign-off `rtl` and `equiv` pass; `make eco-equiv` proves it against the patched synthesis | met |
| Function | the patched testbench passes on RTL and netlists | sign-off `bench`, `gatesim`, `coverage`, `mutants` pass; 29 of 30 and 20 of 20 mutants | met |
| Flag tests | each counter's flag set, kept, read, cleared | `RESET_LOST` and `NOSLOT_ERR` in the sign-off bench (test `registers`); all five, with the first overflow of `RESET_LOST` by each add, in the four long runs of `make flags-long` (0.2 to 3.0 million cycles each) | met |
| Hand mutants of the flag logic | each killed | 32 of 32 killed: seventeen of the flag logic (16 to 32) and the fifteen of 1.4, against the twelve runs and the four long runs (`make hand-mutants-1.5`, r21) | met |
| Testbench seeds | every test passes at seeds 1 to 64, patched sources | 0 of 768 runs fail (`make seeds-1.5`, r21) | met |
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV | setup slack +81.0 ps | met |
| Register clock | 450 MHz, `clk` divided by two, synchronous | timed with `clk`, with 20 ps of pin skew on the paths between them | met |
| Scan | eight chains, every functional flip-flop | 18,854 scan flip-flops; chain 6 2,643 long with the five flags; the shift simulation passes through every chain | met |
| Hold buffers | at most 2,800 | 1,687 (the four spare buffers of the ECO are spare cells) | met |
| SLVT share | at most 28% of cells | 4.08% | met |
| Static IR drop | 3% per rail | VDD 2.61%, VSS 1.90% (estimates, assumed bump plan) | met |
| Throughput | 13,271 coefficients a 1,000 cycles | 15,848; uneven 11.9/5.9/5.9 mix 13,609 | met |
| Withdrawn macro | no netlist, layout or view names it | own check passes on the netlists, DEF and GDS | met |
| Size | about 50,000 cells planned, corrected to 53,200 | 51,256 synthesized, 60,799 in the layout | met |

### Releases 1.0 to 1.4

Release 1.0 is tag `v1.0`, commit 0b799f8 (release run r11), release 1.1 is
tag `v1.1`, commit 96eee2a (r13), release 1.2 is tag `v1.2`, commit 0554e8c
(r15), release 1.3 is tag `v1.3`, commit 98d94af (r17), and release 1.4 is
tag `v1.4`, commit b6fbf9b (r19). Each is built from its own commit:
`make release-build RELEASE=1.0` (or `1.1` to `1.5`) clones this repository
into build/release_1v0 and so on, checks out the release commit, runs that
commit's `make signoff` and `make handoff`, and compares the hand-off files
with the release's sums (releases/). A rebuild takes 25 to 55 minutes, and
about 80 for 1.5, which builds 1.4 first. `make release-build RELEASE=1.4`
rebuilt 1.4 beside run r21, equal to its sums in all 13 files.
Release 1.4 is a new layout of the 1.3 RTL that brought power back under
113.3 mW (111.79 mW) and global routing to zero overflow, each at its
measured cause (run record r18); release 1.3 signed off the 1.2 layout again
with a corrected testbench. Release 1.5 is made on the 1.4 layout, which
`make signoff` builds first from the 1.4 sources of this repository.

### Hand-off

`make handoff` builds build/handoff_1v5/ from the signed-off 1.5 layout: the
GDS, the LEF, Liberty for SS, TT and FF, the final netlist, SPEF for each
corner, one plain SDC for each mode (func and shift), the memory map with
the new bits and the measurement report, with a manifest of each file's
size, SHA-256, commit and run. None of it is committed. The integration
notes (doc/integration.rst) say what 1.5 changes at the registers, which
masks change (M1 to M7 and V1 to V6) and which spare cells are taken and
left.

### Closed and open

Closed: the specification with the reviews' cases, R63 to R77 on the counter
flags among them; the reference model and the testbench; the 1.4 layout,
rebuilt and signed off; the 1.5 change as a metal-only ECO, with no cell
added, removed, moved or resized, its logic found on the 1.4 nets and built
from spare cells, incremental routing without overflow, and the masks that
change named; timing in both modes at every corner, hold at least 13 ps at
FF; power under its goal; DRC on the sampled windows at seeds 1 to 9, LVS,
crossings and equivalence of the ECO netlist with the patched RTL.

Open items follow. None fails a target of release 1.5; they are misses of
the testbench, margins, assumptions and known weaknesses.

- The sign-off bench brings only `RESET_LOST` and `NOSLOT_ERR` over 0xFFFF;
  `FRAME_ERR`, `RESET_CLOSE` and `PACKETS` need from 131,000 to 3 million
  cycles, beyond the bench's time. Four long runs of the same testbench
  (`make flags-long`, run by the patched copy's own checks and CI) take
  every counter over 0xFFFF from the ports, the `PACKETS` wrap in about
  1.25 million cycles; they are own checks, outside the sign-off bench and its
  gate-level runs.
- The hand mutants of the patched copy (`make hand-mutants-1.5`, about 80
  minutes with the long runs) and the seed table of the patched sources
  (`make seeds-1.5`) are outside CI; run record r21 gives their results.
  `RESET_LOST`'s first overflow by +3 at 0xFFFE and by +2 or +3 at 0xFFFF is
  not run, and the long runs use seed 1 only.
- In a plain timer session of the shift mode, the case on `scan_en` turns
  off the clock gates' arcs, so gated registers, and the `RESET_LOST` flag's
  scan input among them, are not timed there (design review R68, as in
  1.4); the sign-off command's shift timing passed, and the same paths have
  20.4 ps and more of hold in the functional mode.
- Group `spare_g057` has no free logic cell left, and the 72 whole groups
  reach every site within 51.5 um instead of 23.0 um; the partly used groups
  still hold cells near the register bank.
- The sign FIFO's 184 gated trees span the FIFO, whose placer groups it by
  bit (250 buffers and 18.6 mm of clock wire, 0.02 mW). They were not changed.
- The SRAM lead at FF (21.5 ps against a bar of 20) and the `axil_clk`
  offset at SS (+34.8 ps against 40) stand close to their bars.
- Gating the SRAMs' clocks while a macro is idle would save up to about 32 mW
  by the SRAM view, which charges its clock pin on every edge; it needs an
  RTL change and was not made.
- The DRC check samples 116 of the die's 580 10-um windows a run, drawn by its
  seed, so "DRC 0" above holds for the windows judged; the union of the
  samples of seeds 1 to 9 was not counted.
- The drop is worst at the sign SRAMs (VDD 2.61%). It rests on a bump plan
  that the requirements do not give (specification section 10), which chip
  integration must confirm.
- One drawn mutant survives (rtl/xse_aligner.sv:51, bit 1 of the fill offset
  stuck at 1 in the byte-12 mask comparator). `make proof-aligner` proves it
  equivalent by k-induction under the assembler's limit of 16 bytes a chunk;
  that limit is read from the assembler's RTL and is not proved on it.
- One band line of a packet lost to `rst_n` may or may not count in
  `NOSLOT_ERR` (interface section 2), and the testbench accepts both.
- The limits' planned size (`cells = 100000`) is about twice the
  specification's 53,200; sign-off allows 1.5 times that figure, so the size
  check is looser than the specification intends. The synthesized count meets
  either.
- The Liberty views model the functional mode only; scan shift at the chip is
  timed flat, with the shift SDC.

Not run or not applicable: the antenna check is not applicable because the
kit's technology LEF has no antenna rules, so it finds nothing by
construction. `make seeds-event` was not run for release 1.5. No chip-level
flat timing was run. The SRAM macros have a typical view only, so every
figure that touches them (SRAM paths, power, drop) is an estimate.

## Building and testing

The project needs the ASAP7 kit of the OpenROAD flow scripts (`FLOW_HOME`),
OpenROAD and its timer, Yosys, SymbiYosys, Verilator, KLayout's Python module
(`PYTHON_EXE`), Python 3, GNU make, git, and the installed sign-off command
`signoff`, which judges every result. The synthesis, layout, simulation and
equivalence tools that the flow calls, with their versions and the step that
each runs, are listed in tools/README.rst. All output goes to `build/`.

The test command is `make test`. It runs `make ci` on the sources: the
testbench, coverage and mutants through the sign-off command, the four-state
reset simulation, the fixed-path unit benches and the mutant proof with their
planted faults, and the flow through placement with its own checks
(floorplan, scan, spare cells), equivalence and the early sign-off; the own
checks include the four long overflow runs of `make flags-long`.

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
| `make signoff` | from a clean checkout, the layout of the sources and its whole sign-off, with every own check and planted fault |
| `make drc-seeds` | the DRC check with seeds 1 to 9, each with its own output folder |
| `make handoff` | the hand-off folder and its manifest, from the signed-off layout |
| `make release-build RELEASE=1.0` to `1.5` | a released version rebuilt from its commit and compared with its hand-off sums |
| `make hand-mutants` | the thirty-two hand mutants of the counter logic against the testbench and the long runs, outside CI |
| `make seeds` | every test of the testbench at seeds 1 to 64 with the sign-off bench's simulator, and a table of failures by test and seed, outside CI |
| `make seeds-event`, `make seeds-event-listed` | the same table under the event simulator, and the sign-off bench's own runs as listed in design.json, outside CI |
