# sca: beam-domain SRS covariance assembler

`sca` takes uplink SRS channel estimates for the 32 antenna elements of a
32T32R radio unit, projects every vector onto 32 beams with a two-dimensional
DFT, tracks beam power for 32 SRS ports and keeps, for each port, the
covariance of its three strongest beams. It is one flat ASAP7 hard macro at
1228.8 MHz (813.8 ps) with seven 64x64 register-file macros, and it passes the
265-wire downlink antenna bus through with exactly two cycles of latency. The
baseband chip carries two copies, one per 100 MHz carrier.

![Placement of sca](runs/place_k3.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is `doc/design_review.rst` and the
integration notes are `doc/integration.rst`. Run records are in `runs/`.

## Status

The layout has been taken to placement through `make`, and by hand through
the clock tree and global route. Detailed routing, GDS and the full sign-off
run have not been run, so the block is **not signed off**. The RTL is not
frozen yet.

| target (specification) | measured | run |
|---|---|---|
| clock 813.8 ps at SS, 5% OCV, placed WNS within 5% (-41 ps) | WNS +6.3 ps, TNS 0.0 (placement, ideal clocks) | `placement-2` |
| one vector per four cycles, sustained | 4.000 cycles per vector | `function-1` (bench `workload`) |
| full rate while every port ends a hop in one round, readouts waiting | 4.000 | `function-1` (bench `hopend_burst`) |
| results bit-exact to the reference model | 12 of 12 bench runs pass | `function-1` |
| line and branch coverage 90% | 99.3% and 98.9% | `function-1` |
| mutants 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | `function-1` |
| SLVT at most 25% of cells | 16.3% | `placement-2` |
| outline height 1.4 x width, 53% utilization | 138.9 x 194.4 um (1.40), 52.9% | `placement-2` |
| about 50,000 placed cells (estimate) | 83,995 placed cells (sizing rule: runs/sizing.rst) | `placement-2` |
| no control output unknown after reset | 8 passed, 0 failed | `make reset-sim` |
| scan shift through every chain | 8 of 8 chains, on the placed netlist | `make scan-sim` |
| per-bank loop slack at SS | macro to R1 +116.9 to +166.4 ps, R1 to R1 +277.3 to +334.0 ps (placement) | `placement-2` |
| signals on M1 to M7, power on M8 and M9 | set in the flow; not routed | none |
| hold at FF after the clock tree | +0.8 ps (no parasitics from routing) | `cts-1` |
| port registers within 40 ps of the mean clock arrival | -27.5 to +10.6 ps at SS, -18.1 to +11.4 ps at FF (own estimate) | `cts-1` |
| global route without overflow | 0 overflow, setup -18.5 ps after repair | `route-1` |
| IR drop 3%, DRC, LVS, routed timing | not run | none |
| two-cycle bus latency on the final netlist | checked every cycle on RTL only | `function-1` |

Figures from commit c1a6bd3 and the runs named in the table (records in `runs/`).

## Closed and open

Closed: the specification, reference model, full-size RTL at `TRACKED_BEAMS` =
3, the self-checking bench with coverage and mutants, constraints for both
modes, synthesis, floorplan, power grid, scan insertion and placement at
813.8 ps, the four-state reset simulation and the scan shift simulation on the
placed netlist.

Open:

- Detailed routing (stopped at 24 GB in its first pass, `runs/cts-route.rst`),
  fill, GDS and the hand-off views (LEF, Liberty at SS, TT and FF, netlist,
  SPEF, SDC). The clock tree and routing stages have not yet run through
  `make`.
- The full `signoff run signoff/sca.toml` in both modes, the bus-latency
  simulation of the final netlist and the per-bank loop report on the routed
  layout.
- The outline is sized from the synthesized area and joins the limits at RTL
  freeze.
- Three mutants survive (runs/verification.rst).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/sca.toml` signs the block off.
It also needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

## Use

    make test        # what CI runs: .ci/run calls it
    make place       # synthesis, floorplan, power grid, scan and placement
    make cts route   # clock tree; global and detailed route
    make final gds   # fill, final database and DEF, GDS
    make check       # constraints, placement, supplies and floorplan rules
    make reset-sim   # four-state reset simulation
    make scan-sim    # scan shift through every chain of the placed netlist

`build/` holds every generated file and is never committed.
