# sca: beam-domain SRS covariance assembler

`sca` takes uplink SRS channel estimates for the 32 antenna elements of a
32T32R radio unit, projects every vector onto 32 beams with a two-dimensional
DFT, tracks beam power for 32 SRS ports and keeps, for each port, the
covariance of its three strongest beams. It is one flat ASAP7 hard macro at
1228.8 MHz (813.8 ps) with seven 64x64 register-file macros, and it passes the
265-wire downlink antenna bus through with exactly two cycles of latency. The
baseband chip carries two copies, one per 100 MHz carrier.

![Unit map of sca, release 1.5, run release-1.5 (make unit-map)](runs/unit_map_release_1_5.png)

The picture shows the final layout of `release-1.5` by unit: the power
column and covariance column A back to back left of the middle, covariance
column B to their east, the DFT and power logic in the west, product, merge
and covariance update logic in the channel, and readout, registers and the
bus pipeline in the east, with the bus pins over the east region on the
north and south edges.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is `doc/design_review.rst` and the
integration notes are `doc/integration.rst`. Run records are in `runs/`.

## Status

The RTL is frozen at commit 50fb823, the RTL and the bench are locked, and
the outline is fixed at 138.672 x 194.130 um. The design is the frozen RTL with the patches
`eco/rtl.patch` (the register files' clock gates, ECO 1),
`eco/handshake.patch` (the register handshake against the AHB reset) and
`eco/reset_release.patch` (the release of the request flops after the AHB
reset), which `make eco-rtl` applies to a copy in `build/eco/rtl`; the bench
is the frozen bench with `eco/tb.patch` and `eco/tb_release.patch`, in
`build/eco/tb` (`make eco-tb`).

**Release 1.5 is not signed off.** Its best layout, `release-1.5b`
(commit 17eeef8), passes 27 checks of `signoff run signoff/sca.toml`,
among them bench, gate simulation, coverage and mutants on the patched RTL,
equivalence, the RTL comparison, crossings, LVS, DRC, timing in both modes
at every corner, electrical limits, power (77.8 mW on the workload at TT,
goal 82.0 mW) and IR drop, and fails `routing` on 4 end-of-line violations
on M4 between the new net of a port buffer that the ECO added and a held
wire (`signoff/pending`, `sca:routing`). It was built by three starts of
make in one folder, not by one `make signoff` from a clean checkout
(`runs/release-1.5.rst`).

Release 1.5 is a new run of the whole flow on the patched RTL, not a
functional ECO on release 1.4's layout (`runs/release-1.5.rst`). Its
changes:

- Register handshake (specification, Registers and resets). The handshake
  takes `s_ahb_hresetn` from one flop, `hresetn_q`, which clears the request
  toggle and starts the core side's copy, so the two are ordered by
  construction. The two flops behind the acknowledge synchronizer are
  cleared until the fourth edge after the last at which `hresetn_q` shows
  the reset, and no access is issued before then, so no acknowledge raised
  before the reset completes an access after it; the first access after
  the reset takes 10 `hclk` cycles. The hold registers load only from an
  address phase that is taken. The bench's `rst_ahb` run and the white-box
  run `rst_ahb +late_reset_sample` fail on the RTL before the mend and pass
  on it.
- Shift mode. `flow/sca_shift.sdc` times `test_mode` as an input in place
  of a case analysis, so OpenSTA passes the clock through the gates and the
  registers behind them are timed for setup and hold at SS and FF. The
  placed check finds no unconstrained endpoint in either mode; with the old
  shift constraints it finds 16,053.
- Tree stage. The register files' clock gates leave the clock net before
  the tree is built and stand on taps chosen for a 40 ps lead, in place of
  the macro clock buffers; a clock net over the fanout limit is split.
- ECO stage. An input port without a buffer gets one (`scan_in[7]`, whose
  buffer the scan restitch removes), routed by the held route of the
  changed nets.

**Release 1.4 is not signed off**, and its layout is no longer built.
Release 1.4 is release 1.3's layout with ECO 1 made as a functional ECO
(`signoff/sca_eco1.toml`, `flow/eco1_gates.tcl`, `runs/release-1.4.rst`,
`runs/eco-1.rst`). Its make targets run at commit 4809821; its open items
stay in `signoff/pending` under `sca_eco1:`.

**Release 1.3 is not fully signed off.** It is built from commit 72ff3ce,
and `signoff run signoff/sca.toml --release` on that build ended in SIGNOFF
PASS with 29 checks (`signoff-7`), but `make views-check` failed on its
slow-corner timing model (10.0 ps of setup and 20.1 ps of hold against
tolerances of 10 and 20 ps). Its record is `runs/release-1.3.rst`.

Release 1.2 (`runs/release-1.2.rst`, commit a8c8ba5) was signed off by one
`make signoff` from a fresh clone (4 h 55 min on the machine of that time)
with 29 checks passed; its record stays as history.

Release 1.1 (`runs/release-1.1.rst`, commit 6b7431e) was signed off too,
but not in one start: make was started again twice in the same folder on
new commits after the ECO. Its figures are kept in the records as history.
Release 1.0 (`runs/release-1.0.rst`, commit 46f8367) ended in SIGNOFF FAIL.
Run `release-1.1b` (`runs/release-1.1b.rst`) built release 1.1 again without
restarts and was stopped in its full ECO route.

| target (specification) | measured | run | commit |
|---|---|---|---|
| clock 813.8 ps at SS, 5% OCV, extracted | setup WNS +11.5 ps at SS, +133.7 at TT, +157.2 at FF | `release-1.5b`; TT and FF `release-1.5c` | 17eeef8, ec107c9 |
| hold at every corner, both modes | +3.2 ps at FF, +5.3 at TT, +7.3 at SS, the same in shift mode with the gated registers timed | `release-1.5b`; per corner `release-1.5c` | 17eeef8, ec107c9 |
| slew, capacitance and fanout limits, a buffer at every port | met (`electrical` passes) | `release-1.5b` | 17eeef8 |
| clock slew at most 60 ps at TT | 46.7 ps | `release-1.5c` | ec107c9 |
| port registers within 40 ps of the mean clock arrival | 30.2 ps (limit 40.69 ps) | `release-1.5c` | ec107c9 |
| one vector per four cycles, sustained | 4.000 cycles per vector (bench `workload`) | `release-1.5b` | 17eeef8 |
| full rate while every port ends a hop in one round, readouts waiting | 4.000 (bench `hopend_burst`) | `release-1.5b` | 17eeef8 |
| results bit-exact to the reference model | bench passes on the patched RTL, and on the synthesized and routed netlists (24 of 24) | `release-1.5b` | 17eeef8 |
| line and branch coverage 90% | 99.3% and 98.9% | `release-1.5b` | 17eeef8 |
| mutants 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 20 of 20 | `release-1.5b` | 17eeef8 |
| netlist equal to the synthesized netlist and to the RTL | equivalence and RTL comparison pass on the routed netlist | `release-1.5b` | 17eeef8 |
| crossings and structure | pass on the routed netlist | `release-1.5b` | 17eeef8 |
| DRC, LVS | pass | `release-1.5b` | 17eeef8 |
| routing | **fails**: 4 end-of-line violations on M4 (`sca:routing`) | `release-1.5b` | 17eeef8 |
| IR drop at most 3% | 1.67% (11.7 mV) | `release-1.5c` | ec107c9 |
| power on the workload (TT), goal at most 82.0 mW | 77.8 mW (104.2 in `release-1.3`) | `release-1.5b` | 17eeef8 |
| outline 138.672 x 194.130 um (fixed) | 138.672 x 194.130 um (26,920 um2) | `release-1.5b` | 17eeef8 |
| about 50,000 placed cells (estimate) | 88,573 placed after the ECO, 85,227 synthesized (sizing rule in `runs/sizing.rst`) | `release-1.5c` | ec107c9 |
| clock insertion and skew at the registers | mean 392.4 ps at SS, 231.6 ps at FF, skew 70.1 ps | `release-1.5c` | ec107c9 |
| no control output unknown after reset | 8 passed, 0 failed (patched RTL) | `make reset-sim` in `release-1.5c` | ec107c9 |
| scan shift through every chain | 8 of 8 chains, restitched in tree order, on the routed netlist | `make scan-sim` in `release-1.5c` | ec107c9 |
| two-cycle bus latency on a netlist | passes on the routed netlist (9,999 cycles of 265 bits, zero-delay cell models) | `make bus-sim` in `release-1.5c` | ec107c9 |
| two-cycle bus latency with SS delays | passes (503 cycles of 265 bits, SDF at SS on the bus cone) | `make bus-sim-sdf` in `release-1.5c` | ec107c9 |
| per-bank loop slack at SS with OCV | macro to R1 +92.2 to +177.6 ps, R1 to R1 +245.0 to +284.7 ps (extracted) | `make loops` in `release-1.5c` | ec107c9 |
| macro clock pins about 40 ps ahead of their bank's flops | 32.9 to 68.4 ps at SS, 24.4 to 44.4 ps at FF (extracted); macro input hold at least +5.7 ps at FF | `make macro-clock` in `release-1.5c` | ec107c9 |
| SLVT at most 25% of cells | 2.27% of 88,573 standard cells (2.15% of their area) | `make design-report` in `release-1.5c` | ec107c9 |
| hand-off views read back | `make views-check`: 10 passed, 0 failed | `make views` in `release-1.5c` | ec107c9 |

`release-1.5b` and `release-1.5c` have the same cells and differ in the
wires of the ECO route, so the figures of `release-1.5c` that the
`release-1.5b` log does not print are given from `release-1.5c`. The macro
clock lead, loop slack, scan shift, bus latency and views of release 1.5
are in `runs/release-1.5.rst` as far as they ran; release 1.3's are in
`runs/release-1.3.rst`. `runs/signoff.csv`, which the sign-off's `record` check compares
against, holds the figures of `release-1.5` (`signoff run --record`).

## Closed and open

Closed: the specification, reference model, full-size RTL at `TRACKED_BEAMS` =
3 and its freeze, the self-checking testbench with coverage and mutants,
constraints for both modes, synthesis, floorplan with the fixed outline, power
grid, scan insertion, placement with the bus registers at their edges, clock
tree within the fanout limit, global and detailed route, the post-route ECO
stage, setup, hold and slew at every corner, port registers and clock-pin
slew, IR drop, filler cells and GDS, and the hand-off views with their
read-back. The project's checks (reset and scan simulations, bus latency on
a netlist, per-bank loop report, design report, hold buffer report) were each
seen to fail once on a bad input (`runs/verification.rst`).

For release 1.5: the handshake mend, with tests that fail on the RTL
before it and pass on it (`rst_ahb`, and the white-box run `rst_ahb
+late_reset_sample`), the bench, gate simulation, coverage and mutants on
the patched RTL (CI runs lock, design, bench, mutants and coverage of it);
shift-mode timing of the registers behind the clock gates, with the placed
check clean in both modes and seen to fail with the old shift constraints
(16,053 unconstrained endpoints); the clock gates through the tree stage,
the full route and the release flow's repair; and on `release-1.5b` every
sign-off check but `routing`.

Open, and weaknesses:

- Release 1.5 is not signed off: `routing` fails on `release-1.5b` with 4
  end-of-line violations on M4 between the net of the port buffer that the
  ECO added for `scan_in[7]` and a held wire (`sca:routing`). The held
  route of the ECO does not hold new wires to end-of-line and corner
  spacing against held wires, as on release 1.4. Releasing the held nets
  beside the new nets' guides made it worse (`release-1.5c`: 43 routing
  violations and 3 DRC markers; reverted).
- The cause of the missing port buffer is in the tree stage: the scan
  restitch (`flow/scan_order.tcl`) joins each chain's first flop to its scan
  input's own net and removes the port buffer, and only the ECO's repair
  puts one back. A restitch that keeps the port buffer would need no ECO
  route at all for release 1.5; it needs a new run from the tree stage,
  about two hours, and was not made.
- Release 1.5 was built by three starts of make in one folder
  (`release-1.5a` stopped on the tree stage's fanout check), not by one
  `make signoff` from a clean checkout.
- Four mutants survive, at the bar of 26 of 30: two inverted clocks at
  clock-gate pins and two in `u_merge.cov_seen`, which only the bound checks
  see (`runs/release-1.5.rst`). No better test was written for them.
- Handshake: a first access after a reset that `hresetn_q` takes one edge
  late reloads the hold registers 5.0 ns after the edge that issued the
  access caught by the reset, and the core can serve that access up to
  five `clk` edges (4.1 ns) after that edge, so the margin is under 1 ns.
  The 9 and 8 cycles of a first access on the second and third edge after
  release are derived and not simulated, and no run reaches a core reset
  while an access waits in DATA or HOLD.
- Hold at FF is +3.2 ps, at the flow's 3 ps margin, in both modes.
- The tree stage's estimate put the macro clock pins 35.9 to 61.7 ps ahead
  of their bank's flops at SS (`release-1.5`, aim about 40 ps).
- The project's own target of at most 85,000 cells after the ECO is
  missed: 92,384 in the ECO report of `release-1.5`, against 92,487 in
  `release-1.3`.
- Release 1.4's open items stay in `signoff/pending` under `sca_eco1:`.
- The timing models' early output arcs are the late tables moved by the
  early minus the late delay at the block's own load and a 5 ps
  transition, and rest on OpenSTA keeping arcs that differ only in their
  edges (`doc/integration.rst`).
- The bus latency simulation with SS delays annotates the bus cone only.
  Hold-side delays are not simulated.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/sca.toml` signs the block off.
It also needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, `patch` and
Python 3.

## Use

    make test        # what CI runs: .ci/run calls it
    make eco-rtl     # the frozen RTL with the patches of eco/, in build/eco/rtl
    make eco-tb      # the frozen bench with the patches of eco/, in build/eco/tb
    make place       # synthesis, floorplan, power grid, scan and placement
    make cts groute  # clock tree; global route and its repair
    make route       # detailed route (ROUTE_CORES threads)
    make eco         # Vt swaps and repair on extracted parasitics; route the nets of changed cells
    make eco-last    # the ECO once more on the extraction of its route: swaps, repair, route
    make final gds   # filler cells, final database and DEF, GDS
    make views       # LEF, netlist, SDC, Liberty at SS, TT and FF, SPEF, GDS
    make views-check # reads every view back with its tool
    make signoff     # everything to GDS, then signoff run and the project's checks
    make macro-clock # lead, slew and input hold of the register-file clock pins at SS and FF
    make loops       # per-bank loop slack at SS on the final layout
    make design-report  # utilization, SLVT share, insertion, port and macro clocks
    make hold-report # where the hold buffers sit and why
    make unit-map    # picture of the unit regions, macro columns and pins
    make check       # constraints, placement, supplies and floorplan rules
    make reset-sim   # four-state reset simulation
    make scan-sim    # scan shift through every chain of the placed netlist
    make bus-sim     # two-cycle bus latency on the final netlist
    make bus-sim-sdf # the same in Icarus with SDF delays at SS on the bus cone

The own reports and views read the final database in `build/flow/sca`, or
the folder that `FINAL` names.

`build/` holds every generated file and is never committed.
