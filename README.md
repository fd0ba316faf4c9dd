# sca: beam-domain SRS covariance assembler

`sca` takes uplink SRS channel estimates for the 32 antenna elements of a
32T32R radio unit, projects every vector onto 32 beams with a two-dimensional
DFT, tracks beam power for 32 SRS ports and keeps, for each port, the
covariance of its three strongest beams. It is one flat ASAP7 hard macro at
1228.8 MHz (813.8 ps) with seven 64x64 register-file macros, and it passes the
265-wire downlink antenna bus through with exactly two cycles of latency. The
baseband chip carries two copies, one per 100 MHz carrier.

![Clock tree of sca, run cts-3](runs/cts_3.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is `doc/design_review.rst` and the
integration notes are `doc/integration.rst`. Run records are in `runs/`.

## Status

The RTL is frozen at commit 50fb823, and the outline is fixed at 138.672 x
194.130 um. The frozen RTL has been taken through the clock tree and global
route; its detailed route (`route-4`) was ended in its third pass with
13,792 violations left, so there is no routed database, GDS or full sign-off
run yet, and the block is **not signed off**.

| target (specification) | measured | run |
|---|---|---|
| clock 813.8 ps at SS, 5% OCV | WNS +7.3 ps placed (ideal clocks), +5.0 ps after the tree, -7.6 ps at global route | `placement-3`, `cts-3`, `route-4` |
| hold at FF | +5.0 ps after the tree (4,570 hold buffers), -9.9 ps at global route | `cts-3`, `route-4` |
| one vector per four cycles, sustained | 4.000 cycles per vector | `function-2` (bench `workload`) |
| full rate while every port ends a hop in one round, readouts waiting | 4.000 | `function-2` (bench `hopend_burst`) |
| results bit-exact to the reference model | 12 of 12 bench runs pass on RTL, and on the synthesized and tree netlists from four starts each | `function-2`, `logic-3` |
| line and branch coverage 90% | 99.32% and 98.89% | `function-2` |
| mutants 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | `function-2` |
| netlist equal to the synthesized netlist and to the RTL | both pass on the tree database, 1 of 42,480 RTL points on random cycles | `logic-3` |
| crossings and structure | pass on the tree database | `logic-3` |
| SLVT at most 25% of cells | 13.95% of 91,953 cells (12.35% of the area) | `cts-3`, `flow/report_design.tcl` |
| outline height 1.4 x width, 53% utilization | 138.672 x 194.130 um (1.40), 53.2% placed | `placement-3` |
| about 50,000 placed cells (estimate) | 84,446 placed, 92,551 after the tree and repair (sizing rule: runs/sizing.rst) | `placement-3`, `route-4` |
| per-bank loop slack at SS with OCV | macro to R1 +145 to +187 ps, R1 to R1 +258 to +337 ps (placement estimates) | `cts-3`, `flow/report_loops.tcl` |
| port registers within 40 ps of the mean clock arrival | -22.4 to +34.8 ps at SS, worst at the bus registers of the north and south edges (placement estimates) | `cts-3`, `flow/report_design.tcl` |
| macro clock pins about 40 ps ahead of their bank's flops | 33.6 to 51.9 ps at SS, 12.9 to 39.2 ps at FF (placement estimates) | `cts-3`, `flow/report_design.tcl` |
| global route without overflow, signals on M2 to M7 | 0 overflow, 802,960 um | `route-4` |
| no control output unknown after reset | 8 passed, 0 failed | `make reset-sim` in CI |
| scan shift through every chain | 8 of 8 chains on the placed netlist | `make scan-sim` in CI |
| two-cycle bus latency on a netlist | passes on the placed and tree netlists, fails at latencies 1 and 3 | `make bus-sim` on the databases of `placement-2` and `cts-1` |
| detailed route, IR drop 3%, DRC, LVS, power, timing on extracted parasitics | not reached | none |

Figures from the runs named in the table (records in `runs/`).

## Closed and open

Closed: the specification, reference model, full-size RTL at `TRACKED_BEAMS` =
3 and its freeze, the self-checking bench with coverage and mutants,
constraints for both modes, synthesis, floorplan, power grid, scan insertion,
placement, clock tree and global route at 813.8 ps, and the own checks
(reset and scan simulations, bus latency on a netlist, per-bank loop report,
design report), each seen to fail once on a bad input.

Open:

- Detailed routing of the frozen RTL's layout, fill and GDS. The router took
  49 minutes and 30 GB for its first pass and 88 minutes for its second on 8
  threads (`runs/layout-3.rst`), so `make route ROUTE_CORES=14` should have
  the machine to itself.
- The full `signoff run signoff/sca.toml` in both modes on that layout,
  `signoff/pending` with its misses, the hand-off views (`make views`) and the
  own checks on the final layout, all through `make signoff`.
- The late port registers of both bus stages (+34.8 ps at SS after the tree)
  leave little room under the 40 ps window, and the macro clock lead at FF
  falls to 12.9 ps for power bank 3.
- Three mutants survive (runs/verification.rst).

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
