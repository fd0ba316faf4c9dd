# sca: beam-domain SRS covariance assembler

`sca` takes uplink SRS channel estimates for the 32 antenna elements of a
32T32R radio unit, projects every vector onto 32 beams with a two-dimensional
DFT, tracks beam power for 32 SRS ports and keeps, for each port, the
covariance of its three strongest beams. It is one flat ASAP7 hard macro at
1228.8 MHz (813.8 ps) with seven 64x64 register-file macros, and it passes the
265-wire downlink antenna bus through with exactly two cycles of latency. The
baseband chip carries two copies, one per 100 MHz carrier.

![Unit map of sca, run release-1.3 (make unit-map)](runs/unit_map_release_1_3.png)

The picture shows the final layout of `release-1.3` by unit: the power column and
covariance column A back to back left of the middle, covariance column B to
their east, the DFT and power logic in the west, product, merge and
covariance update logic in the channel, and readout, registers and the bus
pipeline in the east, with the bus pins over the east region on the north
and south edges.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is `doc/design_review.rst` and the
integration notes are `doc/integration.rst`. Run records are in `runs/`.

## Status

The RTL is frozen at commit 50fb823, and the outline is fixed at 138.672 x
194.130 um. **Release 1.3 is built from commit 72ff3ce and signed off on
that build.** Its run (`runs/release-1.3.rst`) was one `make signoff
NUM_CORES=14` from a fresh clone of 72ff3ce with `build/` absent, started
once and never restarted (2 h 15 min on 15 cores, AMD EPYC). Its `signoff
run` passed 28 checks and failed one, `record`: the cell area fell 2.1%
(13,216 to 12,943 um2), past the record's 2% bound, because the flow now
adds 1,719 hold buffers in place of 4,346. `signoff run --only placement
--record` renewed the area figures in `runs/signoff.csv` (commit d8a8a91),
and `signoff run signoff/sca.toml --release` from d8a8a91 on the same build
ended in SIGNOFF PASS with 29 checks passed (`signoff-7`). Of the project's
checks and views, one fails: the slow-corner timing model reads 10.0 ps
more setup slack and 20.1 ps more hold slack than the flat block at two
ports, over the check's 10 and 20 ps (open items below).

Release 1.3 recovers power and area with the RTL, the constraints and the
outline of release 1.2. Its flow changes:

- The tree stage restitches the scan chains in clock-tree order
  (`flow/scan_order.tcl`, `runs/tree-levers.rst`): 1,612 hold buffers from
  the tree stage and 107 from global route, against 3,733 and 613. Hanging
  the ungated subtrees on the gates' tree (`flow/clock_rehang.tcl`) is in
  the flow but off (`CLOCK_REHANG = 0` in `flow/settings.mk`): with it,
  the candidate `cand-1` missed the port-register window at sign-off.
- The ECO's swap session turns SLVT data cells with at least 40 ps of
  setup slack into LVT (`runs/vt-recovery.rst`): 10,642 and then 358 more
  in `release-1.3`, so that 2,576 SLVT cells are left (2.90%, against
  14.18% in release 1.2), with setup held over the ECO's 10 ps margin.
  Measured by itself on `cand-1`'s database it saved 0.66 mW.
- The ECO's repair session routes the nets that lost their wires without a
  changed cell. That was the cause of `cand-1`'s two open clock nets
  (`runs/vt-recovery.rst`); in `release-1.3` no net lost its wires.

Where the power goes (`make power-breakdown`, `runs/release-1.3.rst`): of
104.2 mW, the seven register files take 47.4 mW by Liberty (46.3 of it the
energy of their clock pins at every cycle) and 14.0 mW stated by the
configuration, the flops 14.5, logic and other buffers 16.6, the clock tree
9.1, the inverters on flop outputs 2.2 and the hold buffers 0.4. The same
table for a rebuild of release 1.2 is in `runs/power-breakdown.rst`.

Release 1.3's own targets (the project's, not locked):

| target | `release-1.2` | best before release 1.3 | `release-1.3` | state |
|---|---|---|---|---|
| hold buffers at most 2,000 | 4,346 | 1,838 (`cand-1`, failed sign-off) | 1,719 | met |
| cell area below 13,215 um2 | 13,215 | 12,953 (`cand-1`) | 12,943 | met |
| cells after the ECO at most 85,000 | 95,137 | 92,620 (`cand-1`) | 92,487 | missed |
| power on the workload (TT) | 104.2 mW | `release-1.3` | 72ff3ce |
| setup at SS at least +10.0 ps | +10.5 | | +10.2 | met |
| SLVT share at most 14.18% | 14.18% | | 2.90% | met |

The cells and power targets are missed after three attempts each.
Cells: the scan order and the ECO's hold repair (2,650 fewer cells,
`release-1.3`); every register inverted in synthesis (`inverter-1`,
overflowed global route and fails the comparison with the RTL); each
register's polarity chosen in synthesis (`polarity-1`, 4,879 fewer
synthesized cells, fails the comparison with the RTL, so not in the flow;
`runs/flop-inverters.rst`). What limits it: 13,741 flops, 7,707 inverters
on their outputs, 58,579 logic cells, 2,341 clock-tree cells and 3,805 tap
cells; 85,000 after the ECO needs most of the inverters gone on top of the
hold buffers. Power: fewer hold buffers (0.12 mW), the Vt recovery (0.66 mW)
and the polarity step (not in the flow; the inverters take 2.2 mW in
all). What limits it: the register files' clock pins, 46.3 mW, which
switch at every cycle whether or not the bank reads or writes; gating them
with the banks' enables would save an estimated 26 mW
(`runs/power-breakdown.rst`), but the gate belongs in the register-file
wrapper and the RTL is frozen.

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
| clock 813.8 ps at SS, 5% OCV, extracted | setup WNS +10.2 ps at SS, met at TT and FF | `release-1.3` | 72ff3ce |
| hold at every corner | +3.3 ps at FF, +11.2 at TT, +14.6 at SS | `release-1.3` | 72ff3ce |
| slew, capacitance and fanout limits | met, worst slew 319.8 ps against 320 ps at SS | `release-1.3` | 72ff3ce |
| clock slew at most 60 ps at TT | 51.2 ps | `release-1.3` | 72ff3ce |
| port registers within 40 ps of the mean clock arrival | 35.6 ps at SS, 35.8 at TT, 37.5 at FF (1,289 registers, limit 40.69 ps) | `release-1.3` | 72ff3ce |
| one vector per four cycles, sustained | 4.000 cycles per vector (bench `workload`) | `function-5`, `release-1.3` | 259a7c4, 72ff3ce |
| full rate while every port ends a hop in one round, readouts waiting | 4.000 (bench `hopend_burst`) | `function-5`, `release-1.3` | 259a7c4, 72ff3ce |
| results bit-exact to the reference model | bench passes on RTL, and on the synthesized and routed netlists (24 of 24) | `release-1.3` | 72ff3ce |
| line and branch coverage 90% | 99.3% and 98.9% | `function-5`, `release-1.3` | 259a7c4, 72ff3ce |
| mutants 85% of 30, 70% of 20 in control | 27 of 30 (90.0%), 20 of 20 | `function-5`, `release-1.3` | 259a7c4, 72ff3ce |
| netlist equal to the synthesized netlist and to the RTL | equivalence and RTL comparison pass on the routed netlist | `release-1.3` | 72ff3ce |
| crossings and structure | pass on the routed netlist | `release-1.3` | 72ff3ce |
| DRC, LVS, routing | pass, 0 router violations, 656,431 um of wire on M2 to M7 | `release-1.3` | 72ff3ce |
| IR drop at most 3% | 2.70% on VDD, 2.72% on VSS | `release-1.3` | 72ff3ce |
| power on the workload (TT) | 104.2 mW | `release-1.3` | 72ff3ce |
| SLVT at most 25% of cells | 2.90% of 88,675 standard cells (2.67% of their area), tap and filler cells left out | `make design-report` in `release-1.3` | 72ff3ce |
| outline 138.672 x 194.130 um (fixed) | 138.672 x 194.130 um (26,920 um2) | `release-1.3` | 72ff3ce |
| about 50,000 placed cells (estimate) | 84,373 placed, 92,487 after the ECO (sizing rule in `runs/sizing.rst`) | `release-1.3` | 72ff3ce |
| per-bank loop slack at SS with OCV | macro to R1 +98.9 to +178.8 ps, R1 to R1 +220.7 to +294.6 ps (extracted) | `make loops` in `release-1.3` | 72ff3ce |
| macro clock pins about 40 ps ahead of their bank's flops | 36.7 to 54.6 ps at SS, 24.5 to 38.8 ps at FF (extracted) | `make design-report` in `release-1.3` | 72ff3ce |
| clock insertion and skew at the registers | clk 350.6 to 428.9 ps at SS (skew 78.3 ps), 205.9 to 271.6 ps at FF (skew 65.7 ps) | `make design-report` in `release-1.3` | 72ff3ce |
| no control output unknown after reset | 8 passed, 0 failed | `make reset-sim` in `release-1.3` | 72ff3ce |
| scan shift through every chain | 8 of 8 chains, restitched in tree order, on the routed netlist | `make scan-sim` in `release-1.3` | 72ff3ce |
| two-cycle bus latency on a netlist | passes on the routed netlist (9,999 cycles of 265 bits, zero-delay cell models), fails at latencies 1 and 3 | `make bus-sim` in `release-1.3`, and `cts-1` for the failing latencies | 72ff3ce |
| two-cycle bus latency with SS delays | passes (503 cycles of 265 bits, SDF at SS on the bus cone), fails at latencies 1 and 3 | `make bus-sim-sdf` on `release-1.3` (`bus-sdf-13`), and `route-6` for the failing latencies | 72ff3ce |

The sign-off figures of `release-1.3` come from its `signoff run`, and
the others from the project's checks of the same run. `function-5` is
`signoff run --only lock,design,bench,coverage,mutants` on the frozen RTL
(`runs/verification.rst`). The closure runs are in `runs/closure-1.rst`.
`runs/signoff.csv` holds the sign-off figures of `release-1.0`, with the
placement figures renewed from `release-1.3` (`record-1.3`).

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

Open, and weaknesses:

- The project's check of the hand-off views fails in `release-1.3` on the
  slow-corner timing model (`make views-check`, `runs/release-1.3.rst`):
  against the flat block it reads 10.0 ps more setup slack at
  `s_axis_srs_tuser[1]` and 20.1 ps more hold slack at `cov_tdata[7]`,
  over the check's tolerances of 10 and 20 ps (release 1.2: 7.2 and 17.3
  ps). The model is optimistic there, and a top that reads it must keep
  that margin. Why the difference grew was not found.
- Release 1.3 misses two of its own targets: 92,487 cells after the ECO
  against 85,000, and 104.2 mW against 102.0 (Status). The polarity step
  that removes inverters on flop outputs is in the repository behind
  `FLOP_POLARITY` and off: with it, the comparison with the RTL needs the
  inverted registers by the names that the comparison gives them, which
  two attempts did not find (`runs/flop-inverters.rst`).
- Setup at SS is +10.2 ps in release 1.3 (+10.5 in release 1.2, +12.6 in
  release 1.1). The ECO's Vt swaps stop once every path is over their 10 ps
  margin, and the Vt recovery keeps the paths it slows over 15 ps, so the
  worst path stays near the margin. The specification's target is met.
- Hold at FF is +3.3 ps (`u_select/delay_index[0][1]` to
  `u_pwr_bank[2].u_bank/sum_update_address[5]`, a scan hop), just over the
  flow's 3 ps margin. A chip that reads the block flat with its own OCV
  should look at the scan hops first.
- The Vt recovery took the per-bank loop slack at SS from +141.8 ps to
  +98.9 ps at the least (`u_pwr_bank[3]`), with every cell on those loops
  now LVT. It stays positive with OCV.
- Of the 1,719 hold buffers, 806 sit on paths from the downlink bus and
  the SRS stream inputs, where the hold report puts the whole need in the
  clock skew and no common tree gives CRPR, and 697 between the gated
  branches and the ungated tree or another gate (`make hold-report`,
  `runs/release-1.3.rst`). Hanging the ungated subtrees on the gates' tree
  took gated to ungated from 456 to 392 buffers at the tree stage (`cand-1`
  against `release-1.3`) but widened the port-register window past the
  specification's in `cand-1`, so it is off (`CLOCK_REHANG`).
- In `release-1.3` and `release-1.2` the ECO changed no cell's footprint
  or place, so its route of changed nets ran on no net; that route is shown
  only on release 1.1b's databases (`eco-route-1`, `eco-route-2`). The
  routing of nets that lost their wires without a changed cell is shown
  only up to the repair session, on `cand-1`'s database (`eco-wires-2`).
- The ECO's route of the changed nets still sweeps the whole block in each
  attempt: pin access for every instance and two passes of the router
  (2,818 s at 8 threads for 15 nets in `eco-route-1`), about two passes of
  a full route. An attempt can stop on a routed net that the router ripped
  up and found no pin access for (DRT-1231); the next attempt routes that
  net too and costs as much again. Why the router ripped up that net, which
  lay away from every changed net, is not shown. A likely cause: read back
  into the router's own checker, the routed database shows 1,086
  violations on 341 nets that its route had not reported (`drc-box-1`,
  `runs/eco-route.rst`).
- The tree stage (`flow/cts.tcl`) still takes its port registers from timed
  paths (881 registers), which miss the bus pipeline's second stage. Only
  the ECO's swap session uses the ports' fan-in and fan-out (1,295). The
  late bus registers are balanced only by the ECO's swaps (15 clock drivers
  in `release-1.3`).
- `cand-1`'s VSS drop of 3.42% (at a row end beside a register file, at
  (72.3, 102.6), where three macro clock buffers stood against two in
  `rebuild-1.2`) was not explained; `release-1.3`, without the rehang, reads
  2.72% at a register file as release 1.2 did.
- A whole `make signoff` took 2 h 15 min in `release-1.3` on 15 cores (AMD
  EPYC), 57 min of it in the one detailed route, and 4 h 55 min in
  `release-1.2` on the older machine. A release that needs an ECO route of
  changed nets adds about half an hour to an hour (`eco-route-1`,
  `eco-route-2`; 1,293 s in `cand-1`, three attempts).
- Three mutants survive. The white-box checks of `tb/sca_checks.sv` catch
  them on the RTL, but the mutant runs cannot see bound checks
  (`runs/verification.rst`).
- The bus latency simulation with SS delays annotates the bus cone only,
  because Icarus did not finish a whole-chip SDF in two hours. Hold-side
  delays are not simulated.
- The macro clock lead reaches 54.6 ps at SS at covariance bank 1 on
  `release-1.3`, against its aim of about 40 ps. The design report shows it
  and does not judge it.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/sca.toml` signs the block off.
It also needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

## Use

    make test        # what CI runs: .ci/run calls it
    make place       # synthesis, floorplan, power grid, scan and placement
    make cts groute  # clock tree; global route and its repair
    make route       # detailed route (ROUTE_CORES threads)
    make eco         # Vt swaps and repair on extracted parasitics; route the nets of changed cells
    make eco-last    # the ECO once more on the extraction of its route: swaps, repair, route
    make final gds   # filler cells, final database and DEF, GDS
    make views       # LEF, netlist, SDC, Liberty at SS, TT and FF, SPEF, GDS
    make views-check # reads every view back with its tool
    make signoff     # the layout to GDS, then signoff run and the project's checks
    make loops       # per-bank loop slack at SS on the final layout
    make design-report  # utilization, SLVT share, insertion, port and macro clocks
    make hold-report # where the hold buffers sit and why
    make unit-map    # picture of the unit regions, macro columns and pins
    make check       # constraints, placement, supplies and floorplan rules
    make reset-sim   # four-state reset simulation
    make scan-sim    # scan shift through every chain of the placed netlist
    make bus-sim     # two-cycle bus latency on the final netlist
    make bus-sim-sdf # the same in Icarus with SDF delays at SS on the bus cone

`build/` holds every generated file and is never committed.
