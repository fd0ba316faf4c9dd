# sca: beam-domain SRS covariance assembler

`sca` takes uplink SRS channel estimates for the 32 antenna elements of a
32T32R radio unit, projects every vector onto 32 beams with a two-dimensional
DFT, tracks beam power for 32 SRS ports and keeps, for each port, the
covariance of its three strongest beams. It is one flat ASAP7 hard macro at
1228.8 MHz (813.8 ps) with seven 64x64 register-file macros, and it passes the
265-wire downlink antenna bus through with exactly two cycles of latency. The
baseband chip carries two copies, one per 100 MHz carrier.

![Unit map of sca, run route-7 (make unit-map)](runs/unit_map_route_7.png)

The picture shows the final layout of `route-7` by unit: the power column and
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
194.130 um. The frozen RTL has been taken to a routed layout with fill and
GDS (`route-7`), and a full `signoff run` has judged it in both modes
(`signoff-3`, then `signoff-3b` on the updated pending rows: every miss
under its row, so SIGNOFF OPEN). The block is **not signed off**: setup at SS misses by 30.9 ps, hold at FF by 5.1 ps on
one scan input, 10 pins exceed the slew limit and one clock pin the clock
slew limit. Each miss has a row in `signoff/pending`. Release 1.0 has not
been made. DRC, LVS, routing, equivalence, the RTL comparison, the gate-level
bench, IR drop, power, crossings and the constraint checks pass.

| target (specification) | measured | run |
|---|---|---|
| clock 813.8 ps at SS, 5% OCV, extracted | setup WNS -30.9 ps (24 endpoints, TNS -289.0 ps) | `signoff-3` on `route-7` |
| hold at every corner | TT met; -5.1 ps at FF on one endpoint (`scan_in[0]` into the first flop of chain 0) | `signoff-3` on `route-7` |
| slew, capacitance and fanout limits | 10 pins over the 320 ps slew limit at SS (worst 343 ps); capacitance and fanout met | `signoff-3` on `route-7` |
| clock slew at most 60 ps | one clock pin at 65.2 ps at TT (`u_select/capture_index[1]`) | `signoff-3` on `route-7` |
| one vector per four cycles, sustained | 4.000 cycles per vector | `function-4` (bench `workload`) |
| full rate while every port ends a hop in one round, readouts waiting | 4.000 | `function-4` (bench `hopend_burst`) |
| results bit-exact to the reference model | bench passes on RTL, and on the synthesized and routed netlists from four starts each (24 of 24) | `function-4`, `signoff-3` |
| line and branch coverage 90% | 99.32% and 98.89% | `function-4` |
| mutants 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | `function-4` |
| netlist equal to the synthesized netlist and to the RTL | equivalence and RTL comparison pass on the routed netlist | `signoff-3` |
| crossings and structure | pass on the routed netlist | `signoff-3` |
| DRC, LVS, routing | pass; 0 router violations, 662,901 um of wire on M2 to M7 | `signoff-3`, `route-7` |
| IR drop at most 3% | 2.70% on VDD, 2.72% on VSS | `signoff-3` |
| power on the workload (TT) | 105.11 mW | `signoff-3` |
| SLVT at most 25% of cells | 14.78% of 91,526 cells (13.03% of the area) | `make design-report` on `route-7` |
| outline 138.672 x 194.130 um (fixed), 53% utilization | 138.672 x 194.130 um, 53% placed, 56.8% routed | `route-7`, `make design-report` |
| about 50,000 placed cells (estimate) | 84,448 placed, 91,526 routed (sizing rule: runs/sizing.rst) | `route-7` |
| per-bank loop slack at SS with OCV | macro to R1 +123.1 to +190.5 ps, R1 to R1 +283.4 to +334.0 ps (extracted) | `make loops` on `route-7` (runs/loops-route-7.rst) |
| port registers within 40 ps of the mean clock arrival | -23.2 to +31.2 ps at SS, -14.4 to +27.8 ps at FF (extracted) | `make design-report` on `route-7` |
| macro clock pins about 40 ps ahead of their bank's flops | 37.4 to 54.9 ps at SS, 12.6 to 40.0 ps at FF (extracted) | `make design-report` on `route-7` |
| clock insertion and skew at the registers | clk 341 to 417 ps at SS (skew 75.9 ps), 200 to 258 ps at FF | `make design-report` on `route-7` |
| no control output unknown after reset | 8 passed, 0 failed | `make reset-sim` |
| scan shift through every chain | 8 of 8 chains on the routed netlist | `make scan-sim SCAN_DATABASE=8_final` on `route-7` |
| two-cycle bus latency on a netlist | passes on the routed netlist (9,999 cycles of 265 bits, zero-delay cell models); seen to fail at latencies 1 and 3 on the tree netlist | `make bus-sim` on `route-7` and `cts-1` |
| two-cycle bus latency with SS delays | passes (503 cycles of 265 bits, SDF at SS on the bus cone, outputs 521 to 627 ps after the clock edge at the port); seen to fail at latencies 1 and 3 | `make bus-sim-sdf` on `route-7` (`bus-sdf-7`) and `route-6` |

Figures from the runs named in the table (records in `runs/`, the closure
runs in `runs/closure-1.rst`, sign-off figures in `runs/signoff.csv`). The
layout figures come from the flow at commit e63fa89, with one step by hand:
the ECO stage failed on `route-7`, and its database was copied unchanged to
the final stage.

## Closed and open

Closed: the specification, reference model, full-size RTL at `TRACKED_BEAMS` =
3 and its freeze, the self-checking bench with coverage and mutants,
constraints for both modes, synthesis, floorplan with the fixed outline, power
grid, scan insertion, placement with the bus registers at their edges, clock
tree within the fanout limit, global and detailed route, fill and GDS, the
hand-off views with their read-back, and the own checks (reset and scan
simulations, bus latency on a netlist, per-bank loop report, design report,
hold buffer report), each seen to fail once on a bad input.

Open:

- Setup at SS, hold at FF, slew and one clock pin's slew on the routed
  layout (`signoff/pending`). The post-route ECO stage repairs them on extracted parasitics, but its
  detailed route stopped on pins without access (DRT-1231) on `route-6` and
  on `route-7`, so the layout went to sign-off unrepaired
  (`runs/closure-1.rst`).
- The global-route estimate reads 28 to 42 ps better than extraction on the
  worst setup paths, x1 flops on long nets.
- About 4,500 hold buffers (5% of the cells) come from the tree's shape: the
  clock gates and the ungated flops hang on separate trees from the clock
  port, so those paths get no CRPR (`make hold-report`). A common trunk has
  not been tried.
- The flow repeats exactly except for synthesis, whose buffer order follows
  the environment; `SYNTH_INSBUF = 0` fixes it and is in the flow after
  `route-7`, which was built before it. A rebuild of the closed layout from a
  clean checkout has not been run.
- Three mutants survive; the white-box checks of `tb/sca_checks.sv` catch
  them on the RTL, but the mutant runs cannot see bound checks
  (`runs/verification.rst`).
- The bus latency simulation with SS delays annotates the bus cone only,
  since Icarus did not finish a whole-chip SDF in two hours; hold-side
  delays are not simulated.
- The macro clock lead reaches 54.9 ps at SS at power bank 2, against its
  aim of about 40 ps.
- Release 1.0 (the release run from a clean checkout, tag and sign-off) has
  not been made.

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
    make eco         # Vt swaps and repair on extracted parasitics; route again if a cell moved
    make final gds   # fill, final database and DEF, GDS
    make views       # LEF, netlist, SDC, Liberty at SS, TT and FF, SPEF, GDS
    make views-check # reads every view back with its tool
    make signoff     # the layout to GDS, then signoff run and the own checks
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
