# sca: beam-domain SRS covariance assembler

`sca` takes uplink SRS channel estimates for the 32 antenna elements of a
32T32R radio unit, projects every vector onto 32 beams with a two-dimensional
DFT, tracks beam power for 32 SRS ports and keeps, for each port, the
covariance of its three strongest beams. It is one flat ASAP7 hard macro at
1228.8 MHz (813.8 ps) with seven 64x64 register-file macros, and it passes the
265-wire downlink antenna bus through with exactly two cycles of latency. The
baseband chip carries two copies, one per 100 MHz carrier.

![Unit map of sca, run release-1.1 (make unit-map)](runs/unit_map_release_1_1.png)

The picture shows the final layout of `release-1.1` by unit: the power column and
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
194.130 um. **Release 1.1 is signed off.** Its run of `make signoff` from a
clean checkout (`runs/release-1.1.rst`) built the layout `release-1.1` from
the frozen RTL to GDS, and `signoff run` ended in SIGNOFF PASS with 29 checks
passed and the lock comparison among them. Five checks had nothing to judge
(frozen, antenna, rebuilt, levels, faults). The project's checks and the
hand-off views passed as well (`flow/signoff.sh`: 9 passed, 0 failed), and
`signoff run signoff/sca.toml --release` on the same build passed (`signoff-5`).

The release run did not go through in one start. It began on 0b16020, and
the checkout moved to 7550e19 (ECO scripts only) during global route while
make went on. After a hold miss at FF, make was started again on 60969e9,
and after a GDS that make had not written again (LVS and DRC failed on it),
on 6b7431e, both in the same folder. The stages before the ECO ran once. The
verdict comes from the last start, on commit 6b7431e, the release 1.1
commit.

Release 1.0 (`runs/release-1.0.rst`, commit 46f8367) is not
signed off. It ended in SIGNOFF FAIL on the port registers of `clk` (45.4 ps
at SS), on clock-pin slew at TT (63.3 ps) and on the record comparison.
Release 1.1 has the same RTL, constraints and flow up to the detailed route,
and closes both classes in the ECO stage.

Run `release-1.1b` built release 1.1 again with `make signoff` from a clean
checkout on a new, slower machine, without restarts
(`runs/release-1.1b.rst`). Every stage through the ECO's swap and repair
sessions gave the figures of `release-1.1`. The run was stopped in the ECO
route, because the whole run would take about nine hours on that machine, so
it gives no verdict.

**Release 1.2 is not built.** Since release 1.1 the flow has changed in three
places, and no full run has gone through them yet:

- The tree stage moves leaf buffers that stand over 25 um from their sinks
  to the sinks' median (commit 27ed8cd, `runs/cts-6.rst`), so that the ECO
  has no tree buffer to move after routing. Run `leaf-1` built the tree
  and global route with it at 14 threads (12 buffers moved, 3,733 and 611
  hold buffers, setup +10.2 ps at SS on the estimate, as in `cts-6`). Its
  detailed route was stopped in the second pass, so the move has not been
  judged after routing and extraction.
- The ECO routes only the nets on the cells that it changed and keeps every
  other wire (commit 9d73631, `runs/eco-route.rst`). On the ECO database of
  `release-1.1b` (`eco-route-1`) it routed 15 nets and kept the wiring of the
  other 89,797 nets equal, in 2,818 s at 8 threads, after a first attempt
  that stopped on DRT-1231 (1,122 s). The full ECO route of `release-1.1`
  took 5,224 s at 14 threads.
- The last ECO round, which only swapped Vt flavours, now also repairs and
  routes where the swaps leave a check under its margin (commit 9d73631).
  On the routed database of `eco-route-1` the swaps left hold at FF at
  +0.2 ps, the repair added two hold buffers (`eco-route-1-last`), and the
  route of their 4 nets kept every other net's wiring and took 1,720 s at
  14 threads (`eco-route-2`). On its extraction the ECO's timing reads hold
  +3.2 ps at FF, +9.1 at TT and +13.3 at SS, and setup +11.3 ps at SS. That
  database has not been through the final stage or `signoff run`.

Release 1.1 remains the signed-off release, and the table below is its.

| target (specification) | measured | run | commit |
|---|---|---|---|
| clock 813.8 ps at SS, 5% OCV, extracted | setup WNS +12.6 ps at SS, met at TT and FF | `release-1.1` | 6b7431e |
| hold at every corner | +0.7 ps at FF, +10.6 at TT, +14.0 at SS | `release-1.1` | 6b7431e |
| slew, capacitance and fanout limits | met, worst slew 312.8 ps against 320 ps at SS | `release-1.1` | 6b7431e |
| clock slew at most 60 ps at TT | 42.3 ps | `release-1.1` | 6b7431e |
| port registers within 40 ps of the mean clock arrival | 35.2 ps at SS, 35.5 at TT, 37.3 at FF (1,288 registers, limit 40.69 ps) | `release-1.1` | 6b7431e |
| one vector per four cycles, sustained | 4.000 cycles per vector (bench `workload`) | `function-5`, `release-1.1` | 259a7c4, 6b7431e |
| full rate while every port ends a hop in one round, readouts waiting | 4.000 (bench `hopend_burst`) | `function-5`, `release-1.1` | 259a7c4, 6b7431e |
| results bit-exact to the reference model | bench passes on RTL, and on the synthesized and routed netlists (24 of 24) | `release-1.1` | 6b7431e |
| line and branch coverage 90% | 99.3% and 98.9% | `function-5`, `release-1.1` | 259a7c4, 6b7431e |
| mutants 85% of 30, 70% of 20 in control | 27 of 30 (90.0%), 20 of 20 | `function-5`, `release-1.1` | 259a7c4, 6b7431e |
| netlist equal to the synthesized netlist and to the RTL | equivalence and RTL comparison pass on the routed netlist | `release-1.1` | 6b7431e |
| crossings and structure | pass on the routed netlist | `release-1.1` | 6b7431e |
| DRC, LVS, routing | pass, 0 router violations, 656,225 um of wire on M2 to M7 | `release-1.1` | 6b7431e |
| IR drop at most 3% | 2.70% on VDD, 2.72% on VSS | `release-1.1` | 6b7431e |
| power on the workload (TT) | 105.1 mW | `release-1.1` | 6b7431e |
| SLVT at most 25% of cells | 14.04% of 91,331 standard cells (12.43% of their area), tap and filler cells left out | `make design-report` in `release-1.1` | 6b7431e |
| outline 138.672 x 194.130 um (fixed) | 138.672 x 194.130 um (26,920 um2) | `release-1.1` | 6b7431e |
| about 50,000 placed cells (estimate) | 84,373 placed, 95,143 after the ECO (sizing rule in `runs/sizing.rst`) | `release-1.1` | 6b7431e |
| per-bank loop slack at SS with OCV | macro to R1 +143.4 to +212.1 ps, R1 to R1 +286.5 to +336.8 ps (extracted) | `make loops` in `release-1.1` (`runs/loops-release-1.1.rst`) | 6b7431e |
| macro clock pins about 40 ps ahead of their bank's flops | 36.4 to 54.1 ps at SS, 24.8 to 38.5 ps at FF (extracted) | `make design-report` in `release-1.1` | 6b7431e |
| clock insertion and skew at the registers | clk 349.9 to 428.3 ps at SS (skew 78.3 ps), 205.6 to 270.6 ps at FF (skew 65.0 ps) | `make design-report` in `release-1.1` | 6b7431e |
| no control output unknown after reset | 8 passed, 0 failed | `make reset-sim` in `release-1.1` | 6b7431e |
| scan shift through every chain | 8 of 8 chains on the routed netlist | `make scan-sim` in `release-1.1` | 6b7431e |
| two-cycle bus latency on a netlist | passes on the routed netlist (9,999 cycles of 265 bits, zero-delay cell models), fails at latencies 1 and 3 | `make bus-sim` in `release-1.1`, and `cts-1` for the failing latencies | 6b7431e |
| two-cycle bus latency with SS delays | passes (503 cycles of 265 bits, SDF at SS on the bus cone), fails at latencies 1 and 3 | `make bus-sim-sdf` on `release-1.1`, and `route-6` for the failing latencies | 6b7431e |

The sign-off figures of `release-1.1` come from its last `signoff run`, and
the others from the project's checks of the same run. `function-5` is
`signoff run --only lock,design,bench,coverage,mutants` on the frozen RTL
(`runs/verification.rst`). The closure runs are in `runs/closure-1.rst`.
`runs/signoff.csv` holds the sign-off figures of `release-1.0`, and the
`record` check of `release-1.1` found its figures within their bounds.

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

- Hold at FF is met by only +0.7 ps on one scan hop
  (`u_product/gen_unit[1].ai[4]` to `u_select/g_hop_layer[1].port_q[2]`),
  under the ECO's own 3 ps margin. The last swap session's one swap took it
  from -1.9 ps, and the session has no other move for it. A chip that reads
  the block flat with its own OCV should look at this path first. The flow
  of release 1.2 repairs such a miss in its last round with hold buffers
  and routes them (+3.2 ps at FF on the ECO's own timing in `eco-route-2`);
  that has not gone through a full run or sign-off.
- On release 1.1 the tree stage left leaf buffers of gated clocks up to
  61 um from their sinks, so the operand registers of `u_product` reached
  the detailed route with clock-pin slew over 60 ps at TT, and the ECO
  repaired them. Moving those buffers to their sinks in the tree stage took
  the worst clock-pin slew on the estimate from 83.6 to 59.0 ps (`cts-6`,
  `runs/cts-6.rst`). The move is in the flow since commit 27ed8cd, but no
  run has taken it through the detailed route (`leaf-1` was stopped there).
- The ECO's move of a tree buffer to its sinks is judged only after the
  second route. The placement estimate gave its sinks 7 ps of earlier clock
  at TT, and the route gave about 15 ps at FF, which caused the hold miss
  that the last swap session then repaired.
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
- `release-1.1` carries 4,345 hold buffers (3,735 from the tree stage and
  609 from global route). On `route-6`, `make hold-report` traced about two
  thirds of them to launch and capture on separate trees. The tree builder
  hangs the clock gates and the ungated flops on separate trees from the
  clock port, so those paths get no CRPR. One tree for all sinks
  (`-no_insertion_delay`, `trunk-1` in `runs/cts-6.rst`) quadrupled the hold
  misses before repair, and a balanced common trunk has not been tried.
- A whole `make signoff` took about four and a half hours on the machine of
  `release-1.1`, most of it in the two detailed routes. On the machine of
  `release-1.1b` the stages took 1.5 to 2.0 times as long, which put the
  whole run near nine hours. With the ECO routing only its changed nets,
  the stage times of `release-1.1b`, `eco-route-1` and `eco-route-2` put a
  whole run of the release 1.2 flow on that machine near six hours, one
  detailed route of the block (8,851 s) being the largest part (an
  estimate; no such run has been made).
- Three mutants survive. The white-box checks of `tb/sca_checks.sv` catch
  them on the RTL, but the mutant runs cannot see bound checks
  (`runs/verification.rst`).
- The bus latency simulation with SS delays annotates the bus cone only,
  because Icarus did not finish a whole-chip SDF in two hours. Hold-side
  delays are not simulated.
- The macro clock lead reaches 54.1 ps at SS at covariance bank 1 on
  `release-1.1`, against its aim of about 40 ps. The design report shows it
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
