# Sourwood-XSE

Sourwood-XSE is the JPEG XS entropy encoder slice of a broadcast IP video
gateway. It takes four code groups of four sign-magnitude coefficients a cycle
from the quantizer on a 256-bit valid/ready link, codes bit-plane counts with
optional vertical prediction, significance flags, magnitudes and signs, and
sends byte-aligned packets on a 128-bit AXI4-Stream to the RTP packetizer. An
AXI4-Lite register bank holds the modes, the previous-line slot table and the
error counters. The block is one flat level, `sourwood_xse`, on ASAP7 at
1 GHz and at 900 MHz, with 16 SRAM macros.

![Routed layout](runs/routed_small.png)

## Release 2.0

Release 2.0 is a faster speed grade of the block: a new layout of the
release 1.5 function, with the same ports, 563 pins, outline, macros, modes
and port budgets, signed off with `clk` at 1 GHz and `axil_clk` at 500 MHz
and, on the same layout and GDS, at 900 MHz and 450 MHz. The sources now
hold the counter flags of 1.5, so that the testbench and model equal the
locked ones. One SDC serves both grades and takes the grade from
`XSE_GRADE`, which each sign-off configuration sets
(signoff/sourwood_xse_1ghz.toml and signoff/sourwood_xse.toml); the layout
flow runs at 1 GHz.

The 1.5 layout timed at 1 GHz failed 12 endpoints at SS, in three classes:
the stream ports behind `m_axis_tready` (-33.4 ps, logic depth after a late
port), the sign FIFO's counters (-27.8 ps, logic depth in RVT cells) and the
error counters (-5.6 ps, the same). One RTL change forms the stream queue's
count ahead of the handshake; synthesis and repair at 1.000 ns took the
other two classes. The multiplexer cells are padded in placement and the
hold ECO keeps 17 ps, each at a measured cause (run record r22). A review by
concrete cases gave design review R78 to R88.

The run r22 (`make signoff SIGNOFF_FLAGS=--record`, commit f1a11a5)
built the layout from the sources and signed it off at both grades with
every own check and planted fault: SIGNOFF PASS for `sourwood_xse_1ghz`
and for `sourwood_xse`. Release 2.0 is tag `v2.0`, commit 384d1da. Its
release run r23 rebuilt it from a clean checkout of that commit with `make
signoff SIGNOFF_FLAGS=--release`, `make handoff` and `make drc-seeds`:
SIGNOFF PASS at both grades under the release bars, with the lock and the
record check passing, every own check and planted fault passing, the GDS
equal to r22's byte for byte, and the DRC check passing at each of the
seeds 1 to 9 on that GDS (run record r23, section 3). Its hand-off sums are
releases/2v0.sha256. The run records are runs/r22_layout_2v0.rst (the
measurement, causes, fixes and figures) and runs/r23_release_2v0.rst (the
release run).

### Targets

The table gives the targets of release 2.0 with the figures of run r22 at
commit f1a11a5. Figures that touch the SRAMs rest on their
typical-only view and are estimates.

| Target | Goal | 1.5 (r20) | 2.0 at 1 GHz (r22) | 2.0 at 900 MHz (r22) | Status |
|---|---|---|---|---|---|
| Setup at SS | at least +10 ps at 1 GHz, +71.6 ps at 900 MHz | about -30 ps at 1 GHz, +81.0 ps | +31.4 ps | +142.4 ps | met |
| Hold at FF, func and shift | at least +13 ps at both grades | +13.7 ps | +13.8 ps | +13.8 ps | met |
| Power at the workload (estimate) | at most 121.0 mW at 1 GHz, 113.3 mW at 900 MHz | 111.80 mW at 900 MHz | 120.12 mW | 113.08 mW | met |
| Cell area, spare cells included | at most 11,600 um2 | 11,225 um2 | 11,535 um2 | same layout | met |
| SLVT share | at most 28% of cells | 4.08% | 6.73% | same layout | met |
| Hold buffers | at most 2,800 | 1,687 | 2,656 | same layout | met |
| Global-route overflow | 0 | 0 | 1 track, all edges with free tracks; detailed routing clean | same layout | open, listed |
| Static IR drop at the workload | at most 3% per rail | VDD 2.61% | 2.74% | 2.61% | met |
| Clock plan bars (specification section 6.4) | met at both grades | met | insertion 356.5 ps, spread 67.9 ps, leaf skew 40.5 ps, SRAM lead 42.7 to 54.5 ps at SS and 27.8 to 37.0 ps at FF, `axil_clk` +20.9 ps | the same trees | met |
| Spare cells | every site within 25 um of a whole group | 79 groups, 23.0 um (1.4) | 79 whole groups, 22.8 um | same layout | met |
| LEF outline and pins | equal to 1.0's (563 pins) | equal | equal | same layout | met |
| Throughput a 1,000 cycles | at least 13,271 | 15,848 uniform, 13,609 uneven, 12,929 luma-heavy | the same, the same bench | the same | missed when one component's packets exceed about 9.5 bits a coefficient (luma-heavy load) |
| DRC, LVS | clean, DRC at seeds 1 to 9 | clean | 0 violations on the sampled windows of r22 and of seeds 1 to 9 (r23), LVS clean | same GDS | met on the samples |
| Function | the locked testbench passes on RTL and netlists | | bench 16 of 16, gatesim, coverage, mutants, equivalence pass | the same | met |
| Hand mutants, seed table | all killed; seeds 1 to 64 pass | 32 of 32, 0 of 768 | 32 of 32 killed (`make hand-mutants`, beside r22) | | met |
| Fill latency, read path | exactly 20 cycles; pointer update 1 cycle; read to port 4 cycles | 20 | 20; unit benches pass | | met |

### Releases 1.0 to 1.5

Release 1.0 is tag `v1.0`, commit 0b799f8 (release run r11), release 1.1 is
tag `v1.1`, commit 96eee2a (r13), release 1.2 is tag `v1.2`, commit 0554e8c
(r15), release 1.3 is tag `v1.3`, commit 98d94af (r17), release 1.4 is tag
`v1.4`, commit b6fbf9b (r19), and release 1.5 is tag `v1.5`, commit 6f4e12d
(r21). Release 2.0 is tag `v2.0`, commit 384d1da (r23). Each is built
from its own commit: `make release-build RELEASE=1.0`
(or `1.1` to `1.5`, `2.0`) clones this repository into build/release_1v0 and so
on, checks out the release commit, runs that commit's `make signoff` and
`make handoff`, and compares the hand-off files with the release's sums
(releases/). `RELEASE_TARGET="gds views"` (1.0 to 1.4) or
`RELEASE_TARGET=eco-layout` (1.5) builds only the layout and views before
the hand-off. The old commits' own sign-off fails its lock check against
today's locked testbench, so a rebuild is judged by its sums. With the
release run of 2.0 (run record r23), `make release-build RELEASE=1.4` and
`RELEASE=1.5`, each with its layout-only target, rebuilt those layouts and
hand-offs equal to their sums in all 13 files each. Release 1.5 added the counter flags as a metal-only ECO of the 1.4 layout;
eco/ keeps its patch, net search and ECO stage as the record of that
release.

### Hand-off

`make handoff` builds build/handoff/ from the signed-off layout: the GDS,
the LEF, Liberty for SS, TT and FF, the final netlist, SPEF for each corner,
one plain SDC for each mode and grade (func and shift at 1ghz and 900mhz),
the memory map and the measurement report, with a manifest of each file's
size, SHA-256, commit and run and both sign-off verdicts. None of it is
committed. The integration notes (doc/integration.rst) give the interface
timing at each grade and what changed from 1.5.

### Closed and open

Closed: the specification with the reviews' cases, R78 to R88 on release
2.0 among them; the reference model and the locked testbench of 1.5; the
1.5 function in the sources; the failing endpoints of the 1.5 layout at
1 GHz measured by class and each class fixed at its cause; one layout signed
off at 1 GHz and at 900 MHz, timing in both modes at every corner, hold at
least 13 ps at FF, power under both bars, clock plan bars at both grades;
DRC, LVS, crossings and equivalence; the shift sessions' clock sinks
(design review R68).

Open items follow. The first two miss a target of release 2.0; the rest
are margins, assumptions and known weaknesses.

- Rate for luma-heavy loads: the requirements ask for two 8Kp60 streams
  while the coded stream stays under 8 bits a coefficient, but the ping-pong
  halves bind the rate packet by packet. A load of 13.5 bits a coefficient
  for luma and 4.5 for chroma (7.5 on average) measures 12,929 coefficients
  a thousand cycles against 13,271 (specification section 8.2). The target
  is missed whenever one component's packets exceed about 9.5 bits a
  coefficient.

- Global-route overflow: 1 track over the reserve at the end of global
  routing, against a goal of 0, listed in signoff/pending. Each fix removed
  the gcells it aimed at, and a residue of 1 to 12 tracks appeared at other
  multiplexer-dense gcells (run record r22, section 3). Every edge has free
  tracks, and detailed routing ends with no violation.
- Power at 900 MHz is 113.08 mW against 113.3 mW, 0.22 mW in hand, so
  this bar binds ahead of the 1 GHz one (120.12 mW against 121.0). Against
  1.5 the clock buffers take 0.9 mW more at 900 MHz (longer trees, 1,539
  leaves against 1,009) and the hold buffers 0.12 mW more (design review
  R87, run record r22).
- Hold at FF rests on a margin: the ECO keeps 17 ps because sign-off reads up
  to 4.7 ps less than the flow on pairs launched behind a clock gate; a new
  layout can read under 13 ps again, which the sign-off goal catches
  (design review R78).
- The sign FIFO's 184 gated trees span the FIFO (886 buffers and 23.4 mm of
  clock wire in 2.0, against 243 and 18.2 mm in 1.5); they are clocked only
  when a word is written. They were not changed.
- The sign-off bench brings only `RESET_LOST` and `NOSLOT_ERR` over 0xFFFF;
  the four long runs of `make flags-long`, in CI, take every counter over
  0xFFFF from the ports, outside the sign-off bench and its gate-level runs.
  `RESET_LOST`'s first overflow by +3 at 0xFFFE or 0xFFFF, and by +4 at
  0xFFFC to 0xFFFF, is not run, and the long runs use seed 1 only.
- Gating the SRAMs' clocks while a macro is idle would save up to about 35 mW
  at 1 GHz by the SRAM view, which charges its clock pin on every edge; it
  needs an RTL change and was not made.
- The DRC check samples 116 of the die's 580 10-um windows a run, drawn by
  its seed; the union of the samples of seeds 1 to 9 was not counted.
- The drop is worst at the sign SRAMs (2.74% at 1 GHz). It rests on a bump
  plan that the requirements do not give (specification section 10), which
  chip integration must confirm.
- One drawn mutant survives (rtl/xse_aligner.sv:51). `make proof-aligner`
  proves it equivalent by k-induction under the assembler's limit of 16
  bytes a chunk, which is read from the assembler's RTL and not proved on it.
- One band line of a packet lost to `rst_n` may or may not count in
  `NOSLOT_ERR` (interface section 2), and the testbench accepts both.
- The Liberty views model the functional mode only; scan shift at the chip is
  timed flat, with the shift SDC.

Not run or not applicable: the antenna check is not applicable because the
kit's technology LEF has no antenna rules, so it finds nothing by
construction. `make seeds-event` was not run for release 2.0. No chip-level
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
(floorplan, scan, spare cells, the two grades' files), equivalence and the
early sign-off; the own checks include the four long overflow runs of `make
flags-long`. On a clean clone with an empty home folder it took 14.8
minutes on commit 6c414e5 alone on the machine, and 17.4 and 18.0 minutes on
commits 384d1da and 69064a7 beside other runs.

The main targets are listed below.

| Target | Result |
|---|---|
| `make test` | the test command above |
| `make bench` | testbench, coverage and mutants through the sign-off command |
| `make own-checks` | reset simulation, unit benches and mutant proof, with their planted faults |
| `make place` | kit set-up, synthesis, floorplan with the power grid and the 1.0 pins, scan and placement with spare cells |
| `make gds` | clock trees with scan order, global routing with its overflow gate, detailed routing, the hold ECO and the merged GDS |
| `make views` | LEF, Liberty and SPEF of each corner, netlist and SDC, and the views' interface timing |
| `make paths`, `make paths PATH_GRADE=900mhz` | worst and interface paths of each corner and mode, at each grade |
| `make endpoints ENDPOINT_STAGE=placed` (or `cts`, `grt`, `final`) | every endpoint under `ENDPOINT_SLACK` at SS (setup) and FF (hold), counted by class |
| `make signoff` | from a clean checkout, the layout of the sources and its whole sign-off at 1 GHz and at 900 MHz, one after the other, with every own check and planted fault |
| `make drc-seeds` | the DRC check with seeds 1 to 9, each with its own output folder |
| `make handoff` | the hand-off folder and its manifest, from the signed-off layout |
| `make release-build RELEASE=1.0` to `2.0` | a released version rebuilt from its commit and compared with its hand-off sums |
| `make hand-mutants` | the thirty-two hand mutants of the counter logic against the testbench and the long runs, outside CI |
| `make seeds` | every test of the testbench at seeds 1 to 64 with the sign-off bench's simulator, and a table of failures by test and seed, outside CI |
| `make seeds-event`, `make seeds-event-listed` | the same table under the event simulator, and the sign-off bench's own runs as listed in design.json, outside CI |
