# sca: beam-domain SRS covariance assembler

`sca` takes uplink SRS channel estimates for the 32 antenna elements of a
32T32R radio unit, projects every vector onto 32 beams with a two-dimensional
DFT, tracks beam power for 32 SRS ports and keeps, for each port, the
covariance of its three strongest beams. It is one flat ASAP7 hard macro at
1228.8 MHz (813.8 ps) with seven 64x64 register-file macros, and it passes the
265-wire downlink antenna bus through with exactly two cycles of latency. The
baseband chip carries two copies, one per 100 MHz carrier.

![Routed layout of sca, run route-6](runs/route_6.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is `doc/design_review.rst` and the
integration notes are `doc/integration.rst`. Run records are in `runs/`.

## Status

The RTL is frozen at commit 50fb823, and the outline is fixed at 138.672 x
194.130 um. The frozen RTL has been taken to a routed layout with no router
violations, fill and GDS (`route-6`), and a full `signoff run` has judged
it in both modes (`signoff-2`: SIGNOFF OPEN, 25 checks passed). DRC, LVS,
routing, equivalence, the RTL comparison and the gate-level bench pass.
Setup at SS, hold at TT and FF, bus-input slew, one clock buffer's fanout and
IR drop miss, so the block is **not signed off**. Each miss has a row in
`signoff/pending`.

| target (specification) | measured | run |
|---|---|---|
| clock 813.8 ps at SS, 5% OCV, extracted | setup WNS -55.1 ps (56 endpoints, TNS -756.5 ps) | `signoff-2` on `route-6` |
| hold at every corner | -3.2 ps at TT (2 endpoints), -6.8 ps at FF (69 endpoints) | `signoff-2` on `route-6` |
| one vector per four cycles, sustained | 4.000 cycles per vector | `function-4` (bench `workload`) |
| full rate while every port ends a hop in one round, readouts waiting | 4.000 | `function-4` (bench `hopend_burst`) |
| results bit-exact to the reference model | bench passes on RTL, and on the synthesized and routed netlists from four starts each (24 of 24) | `function-4`, `signoff-2` |
| line and branch coverage 90% | 99.32% and 98.89% | `function-4` |
| mutants 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | `function-4` |
| netlist equal to the synthesized netlist and to the RTL | equivalence and RTL comparison pass on the routed netlist | `signoff-2` |
| crossings and structure | pass on the routed netlist | `signoff-2` |
| DRC, LVS, routing | pass; 0 router violations, 657,347 um of wire on M2 to M7 | `signoff-2`, `route-6` |
| IR drop at most 3% | 3.11% on VDD, 3.20% on VSS, at the power bank 1 macro | `signoff-2` |
| power on the workload (TT) | 108.21 mW | `signoff-2` |
| SLVT at most 25% of cells | 13.82% of 93,689 cells (12.32% of the area) | `make design-report` on `route-6` |
| outline height 1.4 x width, 53% utilization | 138.672 x 194.130 um (1.40), 53.1% placed, 57.0% routed | `placement-5`, `make design-report` on `route-6` |
| about 50,000 placed cells (estimate) | 84,349 placed, 93,689 routed (sizing rule: runs/sizing.rst) | `placement-5`, `route-6` |
| per-bank loop slack at SS with OCV | macro to R1 +101.5 to +202.0 ps, R1 to R1 +266.5 to +343.4 ps (extracted) | `make loops` on `route-6` |
| port registers within 40 ps of the mean clock arrival | -27.3 to +38.2 ps at SS, -17.3 to +33.5 ps at FF (extracted) | `make design-report` on `route-6` |
| macro clock pins about 40 ps ahead of their bank's flops | 30.9 to 67.1 ps at SS, 24.3 to 47.4 ps at FF (extracted) | `make design-report` on `route-6` |
| clock insertion and skew at the registers | clk 343 to 427 ps at SS (skew 83.7 ps), 198 to 262 ps at FF | `make design-report` on `route-6` |
| no control output unknown after reset | 8 passed, 0 failed | `make reset-sim` |
| scan shift through every chain | 8 of 8 chains on the routed netlist | `make scan-sim SCAN_DATABASE=8_final` on `route-6` |
| two-cycle bus latency on a netlist | passes on the routed netlist (9,999 cycles of 265 bits); seen to fail at latencies 1 and 3 on the tree netlist | `make bus-sim` on `route-6` and `cts-1` |

Figures from the runs named in the table (records in `runs/`, sign-off run
in `runs/signoff-1.rst`, figures in `runs/signoff.csv`).

## Closed and open

Closed: the specification, reference model, full-size RTL at `TRACKED_BEAMS` =
3 and its freeze, the self-checking bench with coverage and mutants,
constraints for both modes, synthesis, floorplan, power grid, scan insertion,
placement, clock tree, global and detailed route, fill and GDS, and the own
checks (reset and scan simulations, bus latency on a netlist, per-bank loop
report, design report), each seen to fail once on a bad input.

Open:

- Timing of the routed layout: setup at SS, hold at TT and FF and the slew
  of the bus inputs miss (`signoff/pending`). A post-route ECO stage is
  needed; the first trial re-routed every net and was stopped
  (`runs/layout-4.rst`).
- IR drop is 0.1 to 0.2 points over its limit at power bank 1's macro.
- One clock buffer of the merge's output clock drives 25 loads against the
  SDC's fanout limit of 24.
- Port registers reach +38.2 ps from the mean at SS, near the 40 ps window,
  and the macro clock lead spreads from 24 to 67 ps around its 40 ps aim.
- Three mutants survive; the white-box checks of `tb/sca_checks.sv` catch
  them on the RTL, but the mutant runs cannot see bound checks
  (`runs/verification.rst`).
- The floorplan script still sizes the die from the synthesized area, and
  the frozen outline is held by the floorplan check. The locked limits do not
  hold the outline yet.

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
    make final gds   # fill, final database and DEF, GDS
    make views       # LEF, netlist, Liberty at SS, TT and FF, SPEF, SDC, GDS
    make signoff     # the layout to GDS, then signoff run and the own checks
    make loops       # per-bank loop slack at SS on the final layout
    make design-report  # utilization, SLVT share, insertion, port and macro clocks
    make check       # constraints, placement, supplies and floorplan rules
    make reset-sim   # four-state reset simulation
    make scan-sim    # scan shift through every chain of the placed netlist
    make bus-sim     # two-cycle bus latency on the final netlist

`build/` holds every generated file and is never committed.
