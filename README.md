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

## Release 2.1

Release 2.1 mends two faults of the release 2.0 RTL and lays the block out
again from the sources, with the same ports, 563 pins, outline, macros,
modes, port budgets, constraints and flow. It is signed off with `clk` at
1 GHz and `axil_clk` at 500 MHz and, on the same layout and GDS, at 900 MHz
and 450 MHz (signoff/sourwood_xse_1ghz.toml and signoff/sourwood_xse.toml).

- A packet during which a slot-table write takes effect no longer primes
  its entry, so the next packet of a moved entry is coded without
  prediction instead of against another line's counts (specification
  section 5.2).
- `RESET_LOST` counts every packet lost to one `rst_n`, of which the core
  can hold four, where it had saturated at three (specification section
  6.2, interface section 4.2).

The testbench, model, unit benches and limits are the locked ones. The run
r24 (`make signoff SIGNOFF_FLAGS=--record`, commit 0e164b2) built the
layout from the sources and signed it off at both grades with every own
check and planted fault: SIGNOFF PASS for `sourwood_xse_1ghz` and for
`sourwood_xse`. The change slows neither grade: the worst setup slack rose
at both, and the throughput and fill latency are those of 2.0. The run
record is runs/r24_layout_2v1.rst.

Release 2.1 is tag `v2.1`, commit 06a9221. Its release run r25 rebuilt it
from a clean checkout of that commit with `make signoff
SIGNOFF_FLAGS=--release`, `make handoff` and `make drc-seeds`: SIGNOFF PASS
at both grades under the release bars, with the lock and the record check
passing, every own check and planted fault passing, and the GDS equal to
r24's byte for byte, and the DRC check passing at each of the seeds 1 to 9
on that GDS. Its hand-off sums are releases/2v1.sha256
(runs/r25_release_2v1.rst).

### Targets

The table gives the targets of release 2.1 with the figures of run r24 at
commit 0e164b2, against release 2.0 (run r22). Figures that touch the SRAMs
rest on their typical-only view and are estimates.

| Target | Goal | 2.0 (r22) | 2.1 at 1 GHz (r24) | 2.1 at 900 MHz (r24) | Status |
|---|---|---|---|---|---|
| Setup at SS | at least +10 ps at 1 GHz, +71.6 ps at 900 MHz | +31.4 ps, +142.4 ps | +34.8 ps | +145.8 ps | met |
| Hold at FF, func and shift | at least +13 ps at both grades | +13.8 ps | +15.2 ps | +15.2 ps | met |
| Power at the workload (estimate) | at most 121.0 mW at 1 GHz, 113.3 mW at 900 MHz | 120.12 mW, 113.08 mW | 118.49 mW | 111.61 mW | met |
| Cell area, spare cells included | at most 11,600 um2 | 11,535 um2 | 11,552 um2 | same layout | met |
| SLVT share | at most 28% of cells | 6.73% | 8.92% | same layout | met |
| Hold buffers | at most 2,800 | 2,656 | 1,752 | same layout | met |
| Global-route overflow | 0 | 1 track | 1 track on M6, with free tracks; detailed routing clean | same layout | open, listed |
| Static IR drop at the workload | at most 3% per rail | 2.74%, 2.61% | 2.73% | 2.60% | met |
| Clock plan bars (specification section 6.4) | met at both grades | met | insertion 274.3 ps, spread 60.9 ps, leaf skew 29.3 ps, SRAM lead 34.5 to 47.3 ps at SS and 20.1 to 28.8 ps at FF, `axil_clk` +18.9 ps | the same trees | met |
| Spare cells | every site within 25 um of a whole group | 79 whole groups, 22.8 um | 79 whole groups, 22.8 um | same layout | met |
| LEF outline and pins | equal to 1.0's (563 pins) | equal | equal | same layout | met |
| Throughput a 1,000 cycles | at least 13,271 | 15,848 uniform, 13,609 uneven, 12,929 luma-heavy | the same, the same bench | the same | missed when one component's packets exceed about 9.5 bits a coefficient (luma-heavy load) |
| DRC, LVS | clean, DRC at seeds 1 to 9 | clean, DRC at seeds 1 to 9 | 0 violations on the sampled windows of r24 and of seeds 1 to 9 (r25), LVS clean | same GDS | met on the samples |
| Function | the locked testbench passes on RTL and netlists | met | bench 16 of 16, gatesim, coverage, mutants, equivalence pass | the same | met |
| Fill latency, read path | exactly 20 cycles; pointer update 1 cycle; read to port 4 cycles | 20 | 20; unit benches pass | | met |
| Hand mutants, seed table | all killed; seeds 1 to 64 pass | 32 of 32, 0 of 768 | 35 of 35 killed (r24), 0 of 768 runs fail (r25) | | met |

### Releases 1.0 to 2.0

Release 1.0 is tag `v1.0`, commit 0b799f8 (release run r11), release 1.1 is
tag `v1.1`, commit 96eee2a (r13), release 1.2 is tag `v1.2`, commit 0554e8c
(r15), release 1.3 is tag `v1.3`, commit 98d94af (r17), release 1.4 is tag
`v1.4`, commit b6fbf9b (r19), and release 1.5 is tag `v1.5`, commit 6f4e12d
(r21). Release 2.0 is tag `v2.0`, commit 384d1da (r23), and release 2.1
is tag `v2.1`, commit 06a9221 (r25). Each is built
from its own commit: `make release-build RELEASE=1.0`
(or `1.1` to `1.5`, `2.0`, `2.1`) clones this repository into build/release_1v0 and so
on, checks out the release commit, runs that commit's `make signoff` and
`make handoff`, and compares the hand-off files with the release's sums
(releases/). `RELEASE_TARGET="gds views"` (1.0 to 1.4, 2.0) or
`RELEASE_TARGET=eco-layout` (1.5) builds only the layout and views before
the hand-off. The sign-off of 1.0 to 2.0 at their own commits fails its
lock check against today's locked testbench, so a rebuild is judged by its
sums. With the
release run of 2.0 (run record r23), `make release-build RELEASE=1.4` and
`RELEASE=1.5`, each with its layout-only target, rebuilt those layouts and
hand-offs equal to their sums in all 13 files each.

Release 1.5 added the counter flags as a metal-only ECO of the 1.4 layout.
Releases 2.0 and 2.1 are new layouts and need no ECO, so eco/ keeps the
1.5 patch, net search and ECO stage outside the build and CI. They run at
commit 6f4e12d (tag `v1.5`), whose eco/eco.mk calls them.

### Hand-off

`make handoff` builds build/handoff/ from the signed-off layout: the GDS,
the LEF, Liberty for SS, TT and FF, the final netlist, SPEF for each corner,
one plain SDC for each mode and grade (func and shift at 1ghz and 900mhz),
the memory map and the measurement report, with a manifest of each file's
size, SHA-256, commit and run and both sign-off verdicts. None of it is
committed. The integration notes (doc/integration.rst) give the interface
timing at each grade and what changed from 2.0: the 2.1 views ask 166 ps
more setup at the link inputs and deliver the stream outputs up to 120 ps
earlier, because the clock trees are shorter.

### Closed and open

Closed: the two RTL faults of release 2.0 (a packet that primed a moved
entry, and `RESET_LOST` saturating at three), mended at their cause with
the locked testbench, model, unit benches and limits; the specification
and interface text of both rules; one layout of the mended sources signed
off at 1 GHz and at 900 MHz, timing in both modes at every corner, hold at
least 13 ps at FF, power under both bars, clock plan bars at both grades;
DRC, LVS, crossings and equivalence; a review of the change by concrete
cases (design review R89 to R100), whose document faults R89 to R93 are
fixed.

Open items follow. The first two miss a target of the release; the rest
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
  multiplexer-dense gcells (run record r22, section 3). The 2.1 layout
  has 1 track on M6 (run record r24). Every edge has free tracks, and
  detailed routing ends with no violation.
- Power at 900 MHz is 111.61 mW against 113.3 mW, 1.69 mW in hand, and
  118.49 mW against 121.0 mW at 1 GHz (run record r24). The margin rests on
  the shorter clock trees of this layout; 2.0 had 0.22 mW in hand at
  900 MHz (design review R87).
- The SRAM lead at FF is 20.1 ps against the clock plan's least of 20 ps
  (run record r24).
- The cause of the 2.1 layout's shorter clock trees (952 leaves against
  1,539, with the same flow and settings) was not traced (run record r24).
- Hold at FF rests on a margin: the ECO keeps 17 ps because sign-off reads up
  to 4.7 ps less than the flow on pairs launched behind a clock gate; a new
  layout can read under 13 ps again, which the sign-off goal catches
  (design review R78).
- The sign FIFO's 184 gated trees span the FIFO (380 clock buffers in 2.1,
  886 in 2.0, 243 in 1.5); they are clocked only when a word is written.
  They were not changed.
- No test of the locked testbench puts a slot-table write within a few
  edges of a packet's first or last beat. Four mutants of the priming logic
  pass every sign-off run, and a review bench outside the project kills
  them (design review R94).
- The locked model keeps the primed flags across `axil_rst_n`, while the
  RTL may clear them in the reset's first cycle. A packet whose first beat
  leaves the link register at that edge after an odd number of slot-table
  writes is coded without prediction where the model predicts it. Both
  streams decode, and no test reaches that edge (design review R89).
- The sign-off bench brings only `RESET_LOST` and `NOSLOT_ERR` over 0xFFFF;
  the four long runs of `make flags-long`, in CI, take every counter over
  0xFFFF from the ports, outside the sign-off bench and its gate-level runs.
  `RESET_LOST`'s first overflow by +3 at 0xFFFE or 0xFFFF, and by +4 at
  0xFFFC to 0xFFFF, is not run, and the long runs use seed 1 only. A flag
  missed on an add of 4, or a count that wraps on it, passes every run
  (design review R95).
- Gating the SRAMs' clocks while a macro is idle would save up to about 35 mW
  at 1 GHz by the SRAM view, which charges its clock pin on every edge; it
  needs an RTL change and was not made.
- The DRC check samples 116 of the die's 580 10-um windows a run, drawn by
  its seed; the union of the samples of seeds 1 to 9 was not counted.
- The drop is worst at the sign SRAMs (2.73% at 1 GHz). It rests on a bump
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
construction. `make seeds-event` was not run for release 2.1, and no earlier
release was rebuilt by `make release-build` with it. No chip-level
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
flags-long`. On a clean clone with an empty home folder it took 22.0
minutes on commit 06a9221 beside other runs, and 14.8 minutes on commit
6c414e5 alone on the machine.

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
| `make hand-mutants` | the thirty-five hand mutants of the counter and priming logic against the testbench and the long runs, outside CI |
| `make seeds` | every test of the testbench at seeds 1 to 64 with the sign-off bench's simulator, and a table of failures by test and seed, outside CI |
| `make seeds-event`, `make seeds-event-listed` | the same table under the event simulator, and the sign-off bench's own runs as listed in design.json, outside CI |
