# sca: beam-domain SRS covariance assembler

`sca` takes uplink SRS channel estimates for the 32 antenna elements of a
32T32R radio unit, projects every vector onto 32 beams with a two-dimensional
DFT, tracks beam power for 32 SRS ports and keeps, for each port, the
covariance of its three strongest beams. It is one flat ASAP7 hard macro at
1228.8 MHz (813.8 ps) with seven 64x64 register-file macros, and it passes the
265-wire downlink antenna bus through with exactly two cycles of latency. The
baseband chip carries two copies, one per 100 MHz carrier.

![Unit map of sca, run release-1.0 (make unit-map)](runs/unit_map_release_1_0.png)

The picture shows the final layout of `release-1.0` by unit: the power column and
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
194.130 um. Release 1.0 was run with `make signoff` from a clean checkout
(`runs/release-1.0.rst`): the layout `release-1.0` was built from the frozen
RTL to GDS, repaired by the post-route ECO stage and judged by `signoff run`.
**Release 1.0 is not signed off**: the verdict is SIGNOFF FAIL on two
checks.

- Port registers of `clk`: 45.4 ps from the mean clock arrival at SS
  (189 of 1,288 registers over the specification's 40.69 ps), 42.1 ps at TT,
  40.8 ps at FF, all in the bus pipeline's second stage.
- Clock-pin slew: 63.3 ps at TT against 60 ps on 13 pins under one tree
  buffer in `u_product` (pending row in `signoff/pending`).
- The `record` check failed because the build's figures differ from those
  recorded on `route-7`. `signoff-4`, run from the working checkout on the
  same build, recorded them in `runs/signoff.csv` and passed the lock
  comparison; it ended SIGNOFF FAIL on `clocks` alone.

Setup and hold at every corner, slew, capacitance and fanout, IR drop, DRC,
LVS, routing, equivalence, the RTL comparison, the gate-level bench,
crossings, power and the constraint checks pass. The tag `v1.0` marks the
commit that the release run ended on (46f8367).

| target (specification) | measured | run |
|---|---|---|
| clock 813.8 ps at SS, 5% OCV, extracted | setup WNS +10.3 ps at SS; TT +144.5, FF +206.0 | `release-1.0` |
| hold at every corner | +3.3 ps at FF, +10.5 at TT, +13.4 at SS | `release-1.0` |
| slew, capacitance and fanout limits | met; worst slew 312.5 ps against 320 ps at SS | `release-1.0` |
| clock slew at most 60 ps at TT | 63.3 ps on 13 pins of one tree buffer (open) | `release-1.0` |
| port registers within 40 ps of the mean clock arrival | 45.4 ps at SS, 42.1 at TT, 40.8 at FF (open) | `release-1.0` |
| one vector per four cycles, sustained | 4.000 cycles per vector | `function-4` (bench `workload`), `release-1.0` |
| full rate while every port ends a hop in one round, readouts waiting | 4.000 | `function-4` (bench `hopend_burst`), `release-1.0` |
| results bit-exact to the reference model | bench passes on RTL, and on the synthesized and routed netlists (24 of 24) | `release-1.0` |
| line and branch coverage 90% | 99.32% and 98.89% | `function-4` |
| mutants 85% of 30, 70% of 20 in control | 27 of 30 (90.0%), 20 of 20 | `function-4`, `release-1.0` |
| netlist equal to the synthesized netlist and to the RTL | equivalence and RTL comparison pass on the routed netlist | `release-1.0` |
| crossings and structure | pass on the routed netlist | `release-1.0` |
| DRC, LVS, routing | pass; 0 router violations, 656,305 um of wire on M2 to M7 | `release-1.0` |
| IR drop at most 3% | 2.70% on VDD, 2.72% on VSS | `release-1.0` |
| power on the workload (TT) | 105.01 mW | `release-1.0` |
| SLVT at most 25% of cells | 14.02% of 91,332 standard cells (12.41% of their area), tap and filler cells left out | `make design-report` in `release-1.0` |
| outline 138.672 x 194.130 um (fixed) | 138.672 x 194.130 um (26,920 um2) | `release-1.0` |
| about 50,000 placed cells (estimate) | 84,373 placed, 95,144 after the ECO (sizing rule: runs/sizing.rst) | `release-1.0` |
| per-bank loop slack at SS with OCV | macro to R1 +142.8 to +211.9 ps, R1 to R1 +286.1 to +337.4 ps (extracted) | `make loops` in `release-1.0` (runs/loops-release-1.0.rst) |
| macro clock pins about 40 ps ahead of their bank's flops | 35.9 to 53.9 ps at SS (extracted) | `make design-report` in `release-1.0` |
| clock insertion and skew at the registers | clk 350.3 to 434.2 ps at SS (skew 83.9 ps) | `make design-report` in `release-1.0` |
| no control output unknown after reset | 8 passed, 0 failed | `make reset-sim` in `release-1.0` |
| scan shift through every chain | 8 of 8 chains on the routed netlist | `make scan-sim` in `release-1.0` |
| two-cycle bus latency on a netlist | passes on the routed netlist (9,999 cycles of 265 bits, zero-delay cell models); seen to fail at latencies 1 and 3 on the tree netlist | `make bus-sim` in `release-1.0`, `cts-1` |
| two-cycle bus latency with SS delays | passes (503 cycles of 265 bits, SDF at SS on the bus cone); seen to fail at latencies 1 and 3 | `make bus-sim-sdf` on `route-7` (`bus-sdf-7`) and `route-6` |

The `release-1.0` figures come from the run of commits 0b9fbd3 to 46f8367
recorded in `runs/release-1.0.rst`; the `route-7` figures from commit e63fa89
with one step by hand (its ECO stage failed and the routed database was
copied to the final stage). The closure runs are in `runs/closure-1.rst`,
sign-off figures in `runs/signoff.csv`.

## Closed and open

Closed: the specification, reference model, full-size RTL at `TRACKED_BEAMS` =
3 and its freeze, the self-checking bench with coverage and mutants,
constraints for both modes, synthesis, floorplan with the fixed outline, power
grid, scan insertion, placement with the bus registers at their edges, clock
tree within the fanout limit, global and detailed route, the post-route ECO
stage (Vt swaps on extracted parasitics, then buffers and a second route),
setup, hold and slew at every corner, IR drop, fill and GDS, the hand-off
views with their read-back, and the own checks (reset and scan simulations,
bus latency on a netlist, per-bank loop report, design report, hold buffer
report), each seen to fail once on a bad input.

Open:

- Port registers of `clk` at 45.4 ps at SS on `release-1.0`, the bus
  pipeline's second stage at the south edge. The ECO's port-register swaps
  take their list from timed paths to and from the ports and miss those
  registers, which `make design-report` and sign-off count; the second route
  did not move them (+48.3 ps before it, +47.4 ps after, SS derated).
- Clock-pin slew of 63.3 ps at TT on one tree buffer's net in `u_product`:
  neither an SLVT swap nor another size of the buffer brings it under 60 ps;
  the net would have to be split.
- Any ECO that adds a cell routes the whole block again (70 to 85 minutes at
  14 threads): a route of the changed nets alone stopped on DRT-1231
  (`runs/closure-1.rst`).
- About 4,300 hold buffers (3,735 at the tree, 609 at global route on
  `release-1.0`) come from the tree's shape: the clock gates and the ungated
  flops hang on separate trees from the clock port, so those paths get no
  CRPR (`make hold-report` on `route-7`). A common trunk has not been tried.
- The release run had to be started again four times as the ECO stage
  changed (`runs/release-1.0.rst`); the stages before the ECO ran once.
- Three mutants survive; the white-box checks of `tb/sca_checks.sv` catch
  them on the RTL, but the mutant runs cannot see bound checks
  (`runs/verification.rst`).
- The bus latency simulation with SS delays annotates the bus cone only,
  since Icarus did not finish a whole-chip SDF in two hours; hold-side
  delays are not simulated.
- The macro clock lead reaches 53.9 ps at SS at covariance bank 1 on
  `release-1.0`, against its aim of about 40 ps.
- `make design-report` fails on `release-1.0` on the same port registers as
  sign-off, so its fast-corner half did not run; the integration notes carry
  `route-7` figures besides those the release record gives.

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
