# sca: beam-domain SRS covariance assembler

`sca` takes uplink SRS channel estimates for the 32 antenna elements of a
32T32R radio unit, projects every vector onto 32 beams with a two-dimensional
DFT, tracks beam power for 32 SRS ports and keeps, for each port, the
covariance of its three strongest beams. It is one flat ASAP7 hard macro at
1228.8 MHz (813.8 ps) with seven 64x64 register-file macros, and it passes the
265-wire downlink antenna bus through with exactly two cycles of latency. The
baseband chip carries two copies, one per 100 MHz carrier.

![Unit map of sca with ECO 1, run eco1-dev-6 (make unit-map)](runs/unit_map_eco1_dev_6.png)

The picture shows the final layout of `eco1-dev-6`, release 1.3's layout
with ECO 1, by unit: the power column and covariance column A back to back
left of the middle, covariance column B to their east, the DFT and power
logic in the west, product, merge and covariance update logic in the
channel, and readout, registers and the bus pipeline in the east, with the
bus pins over the east region on the north and south edges. ECO 1 moved no
cell of release 1.3, so the units stand as they did there.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is `doc/design_review.rst` and the
integration notes are `doc/integration.rst`. Run records are in `runs/`.

## Status

The RTL is frozen at commit 50fb823, and the outline is fixed at 138.672 x
194.130 um.

**Release 1.4 is not signed off.** Release 1.4 is release 1.3's layout with
ECO 1, clock gates on the seven register files' clocks under their read and
write enables (specification, Accumulator bank, Register-file clock gates),
made as a functional ECO: a patch on a copy of the frozen RTL
(`eco/rtl.patch`), the level `sca_eco1` (`signoff/sca_eco1.toml`, frozen
against release 1.3's final database) and the stage `make eco1-gds`
(`flow/eco1_gates.tcl`, `runs/eco-1.rst`). The best ECO layout,
`eco1-dev-6` on release 1.3's final database with main's flow (f812881),
reads 77.9 mW on the workload at TT, against 104.2 mW for release 1.3 and
the goal of 82.0 mW, and passes 26 checks of `signoff run
signoff/sca_eco1.toml`, among them equivalence with the patched RTL, the
RTL comparison, LVS, the frozen layout, timing at every corner, power and
IR drop. It fails `drc` on spacing between the wires that the ECO routed
and the wires that it held, and `electrical` on 25 clock-gate SE pins at
0.37 ns of slew behind a buffer that the repair added, and its `routing`
check was killed for memory (112 violations on `eco1-dev-5`). These stand
in `signoff/pending` under `sca_eco1:` (`runs/release-1.4.rst`). The one
start of `make signoff` for release 1.4 (`release-1.4`, commit 76ede29)
ran the ECO before the fixes of `eco1-dev-5` and `eco1-dev-6`.

**Release 1.3 is not fully signed off.** It is built from commit 72ff3ce,
and `signoff run signoff/sca.toml --release` on that build ended in SIGNOFF
PASS with 29 checks (`signoff-7`), but one of the project's own checks
failed on it: `make views-check`, on the slow-corner timing model (10.0 ps
of setup and 20.1 ps of hold against tolerances of 10 and 20 ps). The
models are now written over the input transition and with early output
arcs, and on release 1.3's final database the read-back passes at every
corner (`views-dev`, `doc/integration.rst`). Release 1.3's database is not
rebuilt bit for bit from another clone: in `release-1.4`, 60 lines of the
synthesized netlist differ from release 1.3's (alias assignments in another
order) and the placement differs, so its ECO ran on its own rebuild of
release 1.3.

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
| power on the workload (TT) at most 102.0 mW | 105.1 mW (`rebuild-1.2`) | | 104.2 mW | missed |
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

For ECO 1: the RTL patch, with the locked bench, coverage and mutants
passing on the patched RTL (CI runs lock, design and bench of `sca_eco1`);
the gate stage on release 1.3's final database with its own check that
every net that loses its wires is a changed net, seen to fail once on a
visited tap (`eco1-dev-1`); the held route of the changed nets, which ends
the DRT-1231 stops; and on `eco1-dev-6` equivalence with the patched RTL's
netlist, the RTL comparison, LVS, the frozen layout, timing at every
corner, the power goal and IR drop. The reset simulation of the patched RTL
and the scan shift through all 8 chains of the ECO's netlist pass in
`release-1.4`. The hand-off views of `eco1-dev-6` pass `make views-check`
(10 passed, model minus flat slack within 0.3 ps).

Open, and weaknesses:

- Release 1.4 is not signed off (Status). The ECO's held route does not
  hold the wires that it routes to the corner-spacing and end-of-line rules
  against the wires that it holds: sign-off's routing check reads 112
  violations and its DRC 35 markers in M2 to M5 on `eco1-dev-5`, and DRC 33
  on `eco1-dev-6`. A round
  that reads the routed result back in the router's checker around the
  changed nets and routes the nets of each violation again has not been
  written. The earlier route of the changed nets, which holds no net, stops
  on DRT-1231 (`eco1-dev-2`, `runs/eco-1.rst`).
- The ECO's tap choice on the placement estimate leaves the macro clock
  lead at 11.6 to 45.7 ps at SS and 0.6 to 29.1 ps at FF after routing,
  against about 40 ps, and the repair adds hold buffers on the macro inputs
  (69 on `eco1-dev-4`, 81 more hold buffers in all on `eco1-dev-5`). A
  second choice on the extracted delays of the routed gates has not been
  tried. The least loop slack falls from +98.9 to +76.6 ps at SS.
- The gates take test-enable nets over their fanout limit, and the
  repair's split of `net6237` leaves a BUFx2 driving 24 clock-gate SE pins
  and 46 fF of wire at 0.37 ns at SS (`eco1-dev-6`), which the flow's own
  sessions do not report. The gate stage takes the nearest test-enable net
  and looks at no fanout.
- Hold at FF reads +2.20 ps in sign-off on `eco1-dev-6`, under the flow's
  3 ps margin, and the port registers 39.9 ps against the limit of
  40.69 ps.
- The figures of `sca_eco1` in `runs/signoff.csv` come from `eco1-dev-6`,
  a layout that does not sign off.
- The timing models' early output arcs are the late tables moved by the
  early minus the late delay at the block's own load and a 5 ps
  transition, and rest on OpenSTA keeping arcs that differ only in their
  edges (`doc/integration.rst`).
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
- The routing of nets that lost their wires without a changed cell is
  shown only up to the repair session, on `cand-1`'s database
  (`eco-wires-2`).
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
  `release-1.3`, against its aim of about 40 ps. The design report and
  `make macro-clock` show it and do not judge it.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/sca.toml` (release 1.3) and
`signoff run signoff/sca_eco1.toml` (release 1.4, ECO 1) signs the block off.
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
    make eco1-rtl    # the frozen RTL with eco/rtl.patch, in build/eco1/rtl
    make eco1-synth  # synthesis of the patched RTL (files.synth of sca_eco1)
    make eco1 eco1-gds  # ECO 1 on release 1.3's final database, to its own final database and GDS
    make signoff     # both levels to GDS, then signoff run for each and the project's checks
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

The own reports and views read release 1.3's final database by default and
ECO 1's with `FINAL=build/flow/sca_eco1`.

`build/` holds every generated file and is never committed.
