# sca: beam-domain SRS covariance assembler

`sca` takes uplink SRS channel estimates for the 32 antenna elements of a
32T32R radio unit, projects every vector onto 32 beams with a two-dimensional
DFT, tracks beam power for 32 SRS ports and keeps, for each port, the
covariance of its three strongest beams. It is one flat ASAP7 hard macro at
1228.8 MHz (813.8 ps) with seven 64x64 register-file macros, and it passes the
265-wire downlink antenna bus through with exactly two cycles of latency. The
baseband chip carries two copies, one per 100 MHz carrier.

![Unit map of sca, release 1.6, run release-1.6 (make unit-map)](runs/unit_map_release_1_6.png)

The picture shows the final layout of `release-1.6` by unit: the power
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

**Release 1.6 passes sign-off** (run `release-1.6`): `signoff run
signoff/sca.toml` at commit eaf1133 on its layout ended in SIGNOFF PASS with
28 checks passed, and the project's checks of `make signoff` passed
(`runs/release-1.6.rst`). It is not yet signed off as the specification's
requirements define it (Verification and sign-off), by one `make signoff`
from a clean checkout: the layout was built
in one folder from an empty `build/` by three starts of make, `make gds` at
270062c, `make signoff` at 83c47b6, which rebuilt nothing, and `make
signoff` at 0d4812e, which rebuilt the ECO stage onward with the new ECO
route. That run failed only on the pending row of release 1.5's routing
miss, which eaf1133 removes. The lock comparison is not applicable in a
checkout without the lock beside it, and passes in the project's own
(`signoff run --only lock`).

Release 1.6 is release 1.5 with two more patches and two flow changes, as a
new run of the whole flow:

- Register handshake (specification, Registers and resets). The two flops
  behind the request synchronizer stay cleared for two `clk` edges after
  the `clk` copy of `s_ahb_hresetn` releases. Where `hresetn_q` shows the
  reset on one edge only, the last clearing of the request toggle and the
  release of the copy leave the same `hclk` edge, and a toggle taken one
  edge late could be served again. The white-box run `rst_ahb
  +late_reset_sample` now also holds the first flop of the request
  synchronizer over one `clk` edge after such a release; it fails on
  release 1.5's RTL and passes on release 1.6's. The first access after a
  reset keeps its 10 `hclk` cycles.
- Tree stage. The scan restitch keeps each scan input's port buffer, so the
  ECO adds none.
- ECO stage. After the held route of the changed nets, the router's check
  runs with every net plain; where it finds a violation with a routed net,
  the changed nets are routed again without holding the others. On
  `release-1.6a` the held route left 4 corner-spacing violations and one
  DRC marker that only sign-off saw.

Release 1.5 (`runs/release-1.5.rst`) is not signed off: its best layout,
`release-1.5b`, failed `routing` on 4 end-of-line violations of the held
ECO route.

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
| clock 813.8 ps at SS, 5% OCV, extracted | setup WNS +14.0 ps at SS, +135.3 at TT, +158.2 at FF | `release-1.6` | 0d4812e |
| hold at every corner, both modes | +3.1 ps at FF, +10.4 at TT, +13.2 at SS, the same in shift mode with the gated registers timed | `release-1.6` | 0d4812e |
| slew, capacitance and fanout limits, a buffer at every port | met (`electrical` passes) | `release-1.6` | 0d4812e |
| clock slew at most 60 ps at TT | 41.7 ps | `release-1.6` | 0d4812e |
| port registers within 40 ps of the mean clock arrival | 35.5 ps (limit 40.69 ps) | `release-1.6` | 0d4812e |
| one vector per four cycles, sustained | 4.000 cycles per vector (bench `workload`) | `release-1.6` | 0d4812e |
| full rate while every port ends a hop in one round, readouts waiting | 4.000 (bench `hopend_burst`) | `release-1.6` | 0d4812e |
| results bit-exact to the reference model | bench passes on the patched RTL, and on the synthesized and routed netlists (24 of 24) | `release-1.6` | 0d4812e |
| line and branch coverage 90% | 99.3% and 98.9% | `release-1.6` | 0d4812e |
| mutants 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 20 of 20 | `release-1.6` | 0d4812e |
| netlist equal to the synthesized netlist and to the RTL | equivalence and RTL comparison pass on the routed netlist | `release-1.6` | 0d4812e |
| crossings and structure | pass on the routed netlist | `release-1.6` | 0d4812e |
| DRC, LVS, routing | pass (0 routing violations, no DRC marker beyond a stock block's) | `release-1.6` | 0d4812e |
| IR drop at most 3% | 1.68% (11.7 mV) | `release-1.6` | 0d4812e |
| power on the workload (TT), goal at most 82.0 mW | 78.2 mW (104.2 in `release-1.3`) | `release-1.6` | 0d4812e |
| outline 138.672 x 194.130 um (fixed) | 138.672 x 194.130 um (26,920 um2) | `release-1.6` | 0d4812e |
| about 50,000 placed cells (estimate) | 89,279 placed, 85,380 synthesized (sizing rule in `runs/sizing.rst`) | `release-1.6` | 0d4812e |
| clock insertion and skew at the registers | mean 391.9 ps at SS, 231.8 ps at FF, skew 97.1 ps | `release-1.6` | 0d4812e |
| no control output unknown after reset | 8 passed, 0 failed (patched RTL) | `make reset-sim` in `release-1.6` | 0d4812e |
| scan shift through every chain | 8 of 8 chains, restitched in tree order, on the routed netlist | `make scan-sim` in `release-1.6` | 0d4812e |
| two-cycle bus latency on a netlist | passes on the routed netlist (9,999 cycles of 265 bits, zero-delay cell models) | `make bus-sim` in `release-1.6` | 0d4812e |
| two-cycle bus latency with SS delays | passes (503 cycles of 265 bits, SDF at SS on the bus cone) | `make bus-sim-sdf` in `release-1.6` | 0d4812e |
| per-bank loop slack at SS with OCV | macro to R1 +112.7 to +167.2 ps, R1 to R1 +227.6 to +296.0 ps (extracted) | `make loops` in `release-1.6` | 0d4812e |
| macro clock pins about 40 ps ahead of their bank's flops | 26.4 to 60.4 ps at SS, 14.5 to 38.4 ps at FF (extracted); macro input hold at least +3.1 ps at FF | `make macro-clock` in `release-1.6` | 0d4812e |
| SLVT at most 25% of cells | 2.62% of 89,279 standard cells (2.47% of their area) | `make design-report` in `release-1.6` | 0d4812e |
| hand-off views read back | `make views-check`: 10 passed, 0 failed | `make views` in `release-1.6` | 0d4812e |

The sign-off figures are those of `make signoff` at 0d4812e, whose only
failure was the stale pending row for routing; `signoff run` at eaf1133,
without that row, read the same layout. The project's checks ran in the
same `make signoff`. `runs/signoff.csv`, which the sign-off's `record`
check compares against, holds the figures of `release-1.5` (`signoff run
--record`); release 1.6's lie within its 2%.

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

For release 1.5 and 1.6: the handshake mends, each with tests that fail on
the RTL before it and pass on it (`rst_ahb`, and the white-box run `rst_ahb
+late_reset_sample`), the bench, gate simulation, coverage and mutants on
the patched RTL (CI runs lock, design, bench, mutants and coverage of it);
shift-mode timing of the registers behind the clock gates, with the placed
check clean in both modes and seen to fail with the old shift constraints
(16,053 unconstrained endpoints); the clock gates through the tree stage,
the full route and the release flow's repair; a scan restitch that keeps
the port buffers; an ECO route whose held result is checked by the router
with every net plain, and every sign-off check on `release-1.6`.

Open, and weaknesses:

- Release 1.6 was built by three starts of make in one folder, not by one
  `make signoff` from a clean checkout, which is what the specification's
  requirements take as signed off. A rebuild from a clean checkout of eaf1133 takes
  about 2.5 hours on this machine and was not run.
- The held ECO route does not hold new wires to the corner-spacing and
  end-of-line rules against held wires. Its check now sends such a result
  to the route without held wiring (718 s for 18 nets on `release-1.6`),
  so the held route only saves time where it comes out clean.
- The white-box run `rst_ahb +late_reset_sample` runs under `coverage`,
  not under `bench`, and not on the netlists or in the mutant runs, where
  the bound checks find no module. A late synchronizer stage exists in it
  only as a forced flop.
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
- Hold at FF is +3.1 ps, at the flow's 3 ps margin, in both modes, and
  the macros' input hold at FF is at least +3.1 ps (+5.7 in release 1.5).
- The macro clock pins lead their bank's flops by 26.4 to 60.4 ps at SS
  (aim about 40 ps): the tap choice corrects each pin once on the
  placement estimate.
- The project's own target of at most 85,000 cells is missed: 89,279
  placed cells on `release-1.6`.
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
