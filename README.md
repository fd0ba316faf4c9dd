# sca: beam-domain SRS covariance assembler

`sca` takes uplink SRS channel estimates for the 32 antenna elements of a
32T32R radio unit, projects every vector onto 32 beams with a two-dimensional
DFT, tracks beam power for 32 SRS ports and keeps, for each port, the
covariance of its three strongest beams. It is one flat ASAP7 hard macro at
1228.8 MHz (813.8 ps) with seven 64x64 register-file macros, and it passes the
265-wire downlink antenna bus through with exactly two cycles of latency. The
baseband chip carries two copies, one per 100 MHz carrier.

![Unit map of sca, run release-1.2 (make unit-map)](runs/unit_map_release_1_2.png)

The picture shows the final layout of `release-1.2` by unit: the power column and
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
194.130 um. **Release 1.2 is signed off, at commit a8c8ba5.** Its run
(`runs/release-1.2.rst`) was one `make signoff NUM_CORES=14` from a fresh
clone of a8c8ba5 with `build/` absent, started once and never restarted
(4 h 55 min on 15 cores at 2.0 GHz). `signoff run` ended in SIGNOFF PASS
with 29 checks passed, the lock comparison and the record comparison among
them; five checks had nothing to judge (frozen, antenna, rebuilt, levels,
faults). The project's checks and the hand-off views passed
(`flow/signoff.sh`: 9 passed, 0 failed), and `signoff run signoff/sca.toml
--release` on the same build passed (`signoff-6`).

Release 1.2 has the RTL and constraints of release 1.1 and three flow
changes:

- The tree stage moves leaf buffers that stand over 25 um from their sinks
  to the sinks' median (commit 27ed8cd, `runs/cts-6.rst`). In `release-1.2`
  it moved 12, and after the detailed route the worst register clock-pin
  slew read 56.4 ps on the ECO's timing and 53.2 ps at sign-off (limit 60 ps
  at TT), so the ECO moved no tree buffer.
- The ECO routes only the nets on the cells that it changed and keeps every
  other wire (commit 9d73631, `runs/eco-route.rst`). In `release-1.2` the
  ECO made Vt swaps only and had no net to route, so every wire of the
  detailed route stands in the final layout. The route of changed nets is
  shown on release 1.1b's databases: 15 nets routed and 89,797 kept equal
  in 2,818 s at 8 threads (`eco-route-1`), and 4 nets routed and 89,810 kept
  equal in 1,720 s at 14 threads (`eco-route-2`), against 5,224 s for the
  full ECO route of `release-1.1`.
- The last ECO round repairs and routes where its swaps leave a check under
  its margin (commit 9d73631). In `release-1.2` it found hold at FF at
  +3.1 ps, over the flow's 3 ps margin, and had nothing to repair.

**Release 1.3 (power and area recovery) is in work and not built.** Its
targets are the project's own: at most 85,000 cells after the ECO, at most
2,000 hold buffers, at most 102.0 mW on the workload at TT, cell area below
13,215 um2, with every sign-off check passing as in release 1.2, setup at
SS at least +10.0 ps and the SLVT share at most 14.18%. So far:

- The breakdown of cells, area and power by class on a rebuild of
  release 1.2's commit (`runs/power-breakdown.rst`, `make power-breakdown`
  after `make classes`): of 105.11 mW, the seven register files take 47.4
  mW by Liberty, 46.3 of it the energy of their two clock pins at every
  cycle, plus the 14.0 mW that the configuration states for them; the clock
  tree 9.0, the flops 14.6, logic and buffers 17.3, the inverters on flop
  outputs 2.2 and the hold buffers 0.5. Gating each register file's read
  and write clocks with its enables would save an estimated 26 mW, but the
  gate belongs in the register-file wrapper and the RTL is frozen.
- Since commit 489b487 the tree stage hangs the ungated subtrees on the
  clock gates' tree and restitches the scan chains in clock-tree order
  (`runs/tree-levers.rst`): 1,659 hold buffers at global route against
  4,344, and 1,838 after the ECO in the candidate run `cand-1`, with 92,620
  cells (`make classes`), 12,953 um2 and 104.86 mW (sign-off figures). `cand-1` ends in
  SIGNOFF FAIL with six checks failing: two open clock nets in `u_product`
  (LVS, routing, parasitics), hold at FF -3.1 ps on two endpoints in the
  same unit, VSS drop 3.42%, and the port-register window, 42.1 ps at TT
  and 45.2 ps at FF against 40.69 ps; its SLVT share is 15.08%.
- The inverters on flop outputs (`runs/flop-inverters.rst`): choosing each
  register's polarity in synthesis removed 4,879 synthesized cells and
  253 um2 (`polarity-1`), but the comparison with the RTL needs the
  inverted registers by the names that it gives them, which two attempts
  did not find, so that step is not in the flow.

Release 1.1 (`runs/release-1.1.rst`, commit 6b7431e) was signed off too,
but not in one start: make was started again twice in the same folder on
new commits after the ECO. Its figures are kept in the records as history.
Release 1.0 (`runs/release-1.0.rst`, commit 46f8367) ended in SIGNOFF FAIL.
Run `release-1.1b` (`runs/release-1.1b.rst`) built release 1.1 again without
restarts and was stopped in its full ECO route.

| target (specification) | measured | run | commit |
|---|---|---|---|
| clock 813.8 ps at SS, 5% OCV, extracted | setup WNS +10.5 ps at SS, met at TT and FF | `release-1.2` | a8c8ba5 |
| hold at every corner | +3.1 ps at FF, +7.2 at TT, +14.7 at SS | `release-1.2` | a8c8ba5 |
| slew, capacitance and fanout limits | met, worst slew 318.1 ps against 320 ps at SS | `release-1.2` | a8c8ba5 |
| clock slew at most 60 ps at TT | 53.2 ps | `release-1.2` | a8c8ba5 |
| port registers within 40 ps of the mean clock arrival | 35.7 ps at SS, 32.8 at TT, 34.0 at FF (1,288 registers, limit 40.69 ps) | `release-1.2` | a8c8ba5 |
| one vector per four cycles, sustained | 4.000 cycles per vector (bench `workload`) | `function-5`, `release-1.2` | 259a7c4, a8c8ba5 |
| full rate while every port ends a hop in one round, readouts waiting | 4.000 (bench `hopend_burst`) | `function-5`, `release-1.2` | 259a7c4, a8c8ba5 |
| results bit-exact to the reference model | bench passes on RTL, and on the synthesized and routed netlists (24 of 24) | `release-1.2` | a8c8ba5 |
| line and branch coverage 90% | 99.3% and 98.9% | `function-5`, `release-1.2` | 259a7c4, a8c8ba5 |
| mutants 85% of 30, 70% of 20 in control | 27 of 30 (90.0%), 20 of 20 | `function-5`, `release-1.2` | 259a7c4, a8c8ba5 |
| netlist equal to the synthesized netlist and to the RTL | equivalence and RTL comparison pass on the routed netlist | `release-1.2` | a8c8ba5 |
| crossings and structure | pass on the routed netlist | `release-1.2` | a8c8ba5 |
| DRC, LVS, routing | pass, 0 router violations, 656,354 um of wire on M2 to M7 | `release-1.2` | a8c8ba5 |
| IR drop at most 3% | 2.70% on VDD, 2.72% on VSS | `release-1.2` | a8c8ba5 |
| power on the workload (TT) | 105.1 mW | `release-1.2` | a8c8ba5 |
| SLVT at most 25% of cells | 14.18% of 91,325 standard cells (12.54% of their area), tap and filler cells left out | `make design-report` in `release-1.2` | a8c8ba5 |
| outline 138.672 x 194.130 um (fixed) | 138.672 x 194.130 um (26,920 um2) | `release-1.2` | a8c8ba5 |
| about 50,000 placed cells (estimate) | 84,373 placed, 95,137 after the ECO (sizing rule in `runs/sizing.rst`) | `release-1.2` | a8c8ba5 |
| per-bank loop slack at SS with OCV | macro to R1 +141.8 to +218.3 ps, R1 to R1 +290.1 to +335.5 ps (extracted) | `make loops` in `release-1.2` | a8c8ba5 |
| macro clock pins about 40 ps ahead of their bank's flops | 35.4 to 55.1 ps at SS, 24.2 to 39.3 ps at FF (extracted) | `make design-report` in `release-1.2` | a8c8ba5 |
| clock insertion and skew at the registers | clk 350.9 to 425.4 ps at SS (skew 74.6 ps), 206.8 to 267.8 ps at FF (skew 61.1 ps) | `make design-report` in `release-1.2` | a8c8ba5 |
| no control output unknown after reset | 8 passed, 0 failed | `make reset-sim` in `release-1.2` | a8c8ba5 |
| scan shift through every chain | 8 of 8 chains on the routed netlist | `make scan-sim` in `release-1.2` | a8c8ba5 |
| two-cycle bus latency on a netlist | passes on the routed netlist (9,999 cycles of 265 bits, zero-delay cell models), fails at latencies 1 and 3 | `make bus-sim` in `release-1.2`, and `cts-1` for the failing latencies | a8c8ba5 |
| two-cycle bus latency with SS delays | passes (503 cycles of 265 bits, SDF at SS on the bus cone), fails at latencies 1 and 3; not run on release 1.2 | `make bus-sim-sdf` on `release-1.1`, and `route-6` for the failing latencies | 6b7431e |

The sign-off figures of `release-1.2` come from its `signoff run`, and
the others from the project's checks of the same run. `function-5` is
`signoff run --only lock,design,bench,coverage,mutants` on the frozen RTL
(`runs/verification.rst`). The closure runs are in `runs/closure-1.rst`.
`runs/signoff.csv` holds the sign-off figures of `release-1.0`, and the
`record` check of `release-1.2` found its figures within their bounds.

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

- Setup at SS is +10.5 ps in release 1.2, 2.1 ps under release 1.1's
  +12.6 ps. The ECO's Vt swaps stop once every path is over their 10 ps
  margin, and with no ECO route after them that figure is the sign-off
  figure. The specification's target is met; the shortfall is against
  release 1.1 only. Probe `vt-13` (`runs/release-1.2.rst`) ran the swap session on
  the release 1.2 routed database with a 13 ps margin: +13.6 ps at SS on the
  ECO's own timing with one more SLVT cell and hold unchanged. That setting
  is not in the flow and has not gone through a full run or sign-off.
- Hold at FF is +3.1 ps (`u_dft_col/sum_real_q[71]` to
  `u_dft_col/first_row_q[37]`, a scan hop), just over the flow's 3 ps margin.
  A chip that reads the block flat with its own OCV should look at the scan
  hops first.
- In `release-1.2` the ECO changed no cell's footprint or place, so its
  route of changed nets ran on no net there; that route is shown only on
  release 1.1b's databases (`eco-route-1`, `eco-route-2`).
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
  the ECO's swap session uses the ports' fan-in and fan-out (1,294). In
  `cts-6` the fuller list delayed the same 20 early registers, because the
  tree stage leaves late ones as built, so the late bus registers are
  balanced only by the ECO's swaps.
- Release 1.3's targets are open: cells after the ECO (best 92,620 in
  `cand-1`, against 85,000: the hold buffers and tree buffers that the
  tree stage saves are 2,511 cells, and the inverters on flop outputs,
  7,887, stay until their polarity step passes the comparison with the
  RTL) and power (best 104.86 mW, against 102.0: the inverters and hold
  buffers together take 2.7 mW, and the register files' clock pins, 46
  mW, need a change of the RTL). The hold-buffer and area targets are met
  in `cand-1` (1,838, 12,953 um2), which does not pass sign-off.
- In `cand-1` the moved ungated subtrees widen the port-register window on
  its late side, and the ECO's swaps did not bring it within the flow's 37
  ps (42.9 ps) or sign-off's 40.69 ps (42.1 ps at TT, 45.2 ps at FF, at the
  bus pipeline's second stage); the SLVT share rose to 15.08%.
- In `cand-1` two clock nets of `u_product/operand_clk` are open in the
  final layout. The routing check passes on the databases after the
  detailed route and after the first ECO round, and fails on the last
  round's, which made Vt swaps only and routed nothing; which change
  leaves the wires short was not found. The VSS drop reads 3.42%; its
  cause was not found either.
- A whole `make signoff` took 4 h 55 min in `release-1.2` on 15 cores at
  2.0 GHz, 2 h 11 min of it in the one detailed route. A release that needs
  an ECO route of changed nets adds about half an hour to an hour
  (`eco-route-1`, `eco-route-2`; 1,293 s in `cand-1`, three attempts). On
  the current machine (15 cores, AMD EPYC) the detailed route of the same
  commit took 56 min, and its wiring differs (656,111 um against 656,354),
  so a rebuild of release 1.2 here is not release 1.2's database
  (`runs/power-breakdown.rst`).
- Three mutants survive. The white-box checks of `tb/sca_checks.sv` catch
  them on the RTL, but the mutant runs cannot see bound checks
  (`runs/verification.rst`).
- The bus latency simulation with SS delays annotates the bus cone only,
  because Icarus did not finish a whole-chip SDF in two hours. Hold-side
  delays are not simulated.
- The macro clock lead reaches 55.1 ps at SS at covariance bank 1 on
  `release-1.2`, against its aim of about 40 ps. The design report shows it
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
