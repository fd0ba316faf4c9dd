Timing closure of the routed layout
===================================

On ``route-7``, the layout built with the fixes below, setup at SS went from
-55.1 to -30.9 ps, and hold at TT, bus-input slew, the clock fanout and IR
drop were met (``signoff-3`` and ``signoff-3b``). ``route-6`` had ended in
SIGNOFF OPEN with setup at SS, hold at TT and FF, bus-input slew, one clock
buffer's fanout and IR drop open (``signoff-2``). Every figure names the run
that made it.

Estimate against extraction
---------------------------

Global route estimated setup at -8.0 ps and extraction found -55.1 ps, so the
estimate was optimistic. ``flow/report_estimate.tcl`` times the routed netlist
of ``route-6`` twice, once on the global-route estimate kept in the database
and once on its extracted parasitics, and compares the slack of the endpoints
that are worst on the extraction (run ``estimate-6``).

.. list-table::
   :header-rows: 1

   * - corner and check
     - endpoints
     - estimate minus extraction, mean
     - median
     - 90%
     - worst
   * - SS setup
     - worst 50
     - +28.2 ps
     - +27.9 ps
     - +39.4 ps
     - +61.6 ps
   * - SS setup
     - worst 300
     - +1.5 ps
     - -1.1 ps
     - +29.1 ps
     - +64.1 ps
   * - TT hold
     - worst 50
     - +1.1 ps
     - +0.7 ps
     - +5.1 ps
     - +6.8 ps
   * - FF hold
     - worst 50
     - +0.9 ps
     - +0.7 ps
     - +4.0 ps
     - +7.0 ps

On the same netlist the estimate reads -26.8 ps at SS and the extraction
-55.1 ps. Over the worst 300 endpoints the estimate is right on average, but
the worst 50 are the paths it misses by most, about 28 ps. They start at x1
scan flops that drive long nets (``u_srs_in/beat_data[116]``, 25.6 fF at
331 ps of slew, into nine loads of the row DFT), where the routed wire is
longer and slower than the estimate's tree. The hold estimate is about 1 ps
optimistic on average and 7 ps at worst.

The flow's own extraction after the route had read 8 ps better than
sign-off, because the technology LEF gives the cuts no resistance. The
platform's RC file sets them, and the extraction now runs after it. With it,
the extraction of ``route-6`` gave -55.1 ps at SS, -3.2 ps at TT and -6.8 ps at
FF hold and 72 slew violations, the same as sign-off.

What follows for the flow:

- Repair at global route aims 30 ps above zero for setup (``SETUP_MARGIN``)
  and 7 ps for hold (``HOLD_MARGIN``), the 90th percentile of the worst 50.
- ``repair_design`` at global route keeps 20% slew and load margins, so that
  x1 drivers are sized or buffered off long nets.
- What is left after the route is repaired on extracted parasitics by the ECO
  stage.

Hold buffers
------------

``make hold-report`` (``flow/report_hold_buffers.tcl``) traces every chain of
hold buffers to the worst hold path through it, at the fast corner. On
``route-6`` the tree stage had added 5,535 buffers and global route 813
(6,348 in 4,075 chains).

.. list-table::
   :header-rows: 1

   * - launch branch to capture branch
     - buffers
     - mean skew
     - of it nominal
     - CRPR
   * - gated to another gate
     - 2,339 (37%)
     - 40.0 ps
     - 6.6 ps
     - 17.2 ps
   * - ungated to gated
     - 1,722 (27%)
     - 43.2 ps
     - 11.4 ps
     - 0.0 ps
   * - input port to gated
     - 947 (15%)
     - 28.7 ps
     - -4.5 ps
     - 0.0 ps
   * - gated to ungated
     - 493 (8%)
     - 24.8 ps
     - -6.3 ps
     - 2.9 ps
   * - ungated to ungated
     - 440 (7%)
     - 25.7 ps
     - -4.4 ps
     - 11.3 ps
   * - input port to ungated
     - 397 (6%)
     - 47.9 ps
     - 14.8 ps
     - 0.0 ps

By pin, 56% of the buffers sit on scan inputs, 39% on D pins and 4% on macro
inputs. The mean skew on these paths is 37.7 ps, of which only 5.1 ps is
nominal imbalance and 32.6 ps the spread between early and late arrival over
an insertion of about 240 ps at FF, less 8.6 ps of CRPR. Balancing the tree
to zero nominal skew would remove about 13% of the buffers. Another 69% go
only if launch and capture shared more of their clock path. The cause lies in
the tree's shape. The tree builder puts the 128 clock gates on one tree
(``clk``, "for macros") and the 3,793 ungated flops on another
(``clk_regs``), which part at the clock port, so a path from an ungated flop
to a gated one gets no CRPR at all. The macros' clock lead does not add hold
buffers. The 281 on macro inputs come from the register file's 55 ps hold
time.

A tree with a common trunk for gated and ungated sinks, and scan chains
ordered by clock gate, are the fixes that this points to. Neither has been
tried, so the hold buffers stay at about 6% of the cells.

ECO on route-6
--------------

The trial ECO of ``layout-4`` had given guides to all 93,758 nets, and the
router then routed every net again over its old wires (919,562 violations at
40% of the first pass). The routed database keeps the global route's guides
of every net, and the router routes every net that has guides. ``eco-1`` ran
``flow/eco.tcl`` on ``route-6`` with the guides of every net cleared except
those of the nets to route.

.. code-block:: text

   eco before: slow    setup  -55.1 ps, hold    4.1 ps
   eco before: typical setup  133.5 ps, hold   -3.2 ps
   eco before: fast    setup  160.3 ps, hold   -6.8 ps
   eco before: setup TNS -756.5 ps, 72 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 82 buffers in 64 nets.
   [INFO RSZ-0051] Resized 20 instances: 1 up, 0 up match, 0 down, 19 VT
   [INFO RSZ-0032] Inserted 187 hold buffers.
   eco: 18 Vt swaps, 1 cells resized or moved, 269 cells added, 521 nets to route

On the ECO's own timing, before routing, repair met setup and hold. Slew
repair alone took setup from -55.1 to -33.8 ps, and 19 Vt swaps with one
upsizing took it to +3.8 ps. Track assignment then worked on 2,024 vertical
and 1,553 horizontal wires only, so the router no longer routed the whole
design again. Its passes still sweep the whole die, though: the first took 28
minutes on 8 threads (34 GB) and left 3,168 violations where new cells stood
among the old wires, the second 2,481 and then 909. In the third pass the
router stopped on ``u_pwr_bank[1].u_bank/r1_data[1]/SI`` (DRT-1231, a pin
without access point), on a net that it had found routed and therefore had
given no pin access. The ECO stage now routes again the nets of every cell
beside a changed cell (within 1 um in its row and the rows next to it: 3,570
cells and 6,522 nets on ``route-6``). That version ran on ``route-7`` only
(``eco-7`` below).

Changes ahead of route-7
------------------------

Each change below comes from a cause named above or in ``signoff-2``:

- The outline is fixed at 138.672 x 194.130 um in the floorplan script, as
  ``signoff/sca.limits.toml`` holds it.
- Bus registers are placed by script (``flow/bus_place.tcl``): stage 1 under
  the north pins and stage 2 over the south pins, each in line with its own
  pin and neighbouring bits on successive rows. The scan stage orders its
  chains on the same locations.
- The tree builds clusters of at most 20 sinks, and the tree stage fails on
  any clock net over the SDC's fanout limit of 24. On the tree of ``route-6``
  this check finds the net of ``clkbuf_4_5_0_u_merge/output_clk`` with 25
  loads, because the H-tree had left the merge's output clock unclustered.
- The tree stage, global route and the ECO load SS, TT and FF, so that hold
  at TT is repaired too. After each repair, cells that repair left alone are
  locked while the new and resized cells are legalized, and hold is repaired
  after setup's placement changes. On ``route-6`` the legalization after
  repair moved every one of 93,689 cells (1,763 um in all), and setup went
  from +4.9 to -26.8 ps and hold from +5.0 to -10.3 ps on the estimate.
- Repair at global route aims 30 ps above zero for setup and 7 ps for hold,
  with 20% slew and load margins in ``repair_design``.
- The macro grid's M5 straps over the register files are at a 1.08 um pitch
  instead of 2.16 um.
- The flow's extraction sets the via resistances, and the final report times
  all three corners.
- A post-route ECO stage (``flow/eco.tcl``, ``make eco``) repairs on the
  extracted parasitics of the routed database and routes again only the nets
  of changed cells and of the cells beside them.

Bus registers at the edges
--------------------------

The first two tries of the bus placement did not reach a detailed route.

``route-7a`` (registers in 16 rows, 93% of their band): the placement stage
took 28 minutes instead of 4, with 1,017 slew violations to repair against
600. The scan chains had been ordered on the rough placement, in which both
stages sat together, so each chain hop ran 190 um from one edge to the other.
Ordering the chains on the bus locations brought the stage back to 262 s.

``route-7b`` (registers at 40% of a 16 um band): global route ended with 2,421
overflows after 50 extra iterations, every one of them in the north bus band
(837 horizontal, 1,584 vertical). The band held cells at 80% of its area,
among them 1,304 buffers: the bus inputs have a minimum input delay of 0 at
the mean clock arrival, so with the registers beside their pins each input
needed four to five BUFx2 hold buffers, where the placer's long wires had
given that delay before. ``route-7c`` spreads the registers to a quarter of
their band and allows the kit's delay cells (HB1xp67 to HB4xp67), which the
platform bars with the other xp cells, for hold repair.

Repeatability
-------------

The same RTL and settings had placed 84,328 cells in ``placement-4`` and
84,446 in ``placement-3`` on another machine. Across two checkouts of one
commit, ``placement-2`` placed 83,995 cells and a placement in a clean clone
placed 84,084 (``runs/placement.rst``). That clone run has no name or row of
its own in ``runs/runs.rst``. Run
``repeat-1`` built synthesis and placement in two clones of the repository at
different paths, and in the same clone more than once.

.. list-table::
   :header-rows: 1

   * - build
     - synthesized netlist
     - placement
   * - two clones, default settings
     - 73,145 cells in both, files differ
     - not compared
   * - one clone, twice, one Yosys thread
     - equal
     - equal
   * - one clone, placement at 4 and at 2 threads
     - same netlist
     - equal, to the byte of the database
   * - two clones, one Yosys thread, no source paths
     - files differ
     - not compared
   * - two clones, ``SYNTH_INSBUF = 0`` and no source paths, different
       environments and thread counts
     - assign order differs only
     - equal at every stage through placement (85,209 cells, +2.9 ps)

The OpenROAD stages repeat exactly at any thread count. Synthesis does not:
with the same RTLIL, Yosys writes the BUFx2 cells that join aliased kept
wires (1,284 of them in the merge's forgetting carry chain) in an order that
follows the process environment, so another checkout path, or only another
environment variable, gives another instance order, and global placement
starts from it. Without those buffers (``SYNTH_INSBUF = 0``) the aliases stay
assign statements, which OpenROAD merges on reading, and the databases come
out equal. The setting goes into the flow after ``route-7``, which was built
before it, so ``route-7`` itself is not rebuilt exactly by the committed
flow. The release run rebuilds the layout with it.

route-7
-------

``route-7`` is the layout of the flow above with the registers at a quarter
of their band (``route-7c`` in the tries above), built with ``make groute
BUILD=build/r7 NUM_CORES=8`` from synthesis and ``make route ROUTE_CORES=14``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-6``
     - ``route-7``
   * - placed cells, setup WNS placed
     - 84,349, +3.0 ps
     - 84,448, +5.8 ps
   * - hold buffers at the tree, at global route
     - 5,535, 813
     - 3,540, 972
   * - global route overflow, extra iterations
     - 0, 3
     - 0, 5
   * - setup and hold at global route after repair (estimate)
     - -26.8 / -10.3 ps
     - +10.8 / +7.0 ps (FF), +8.4 ps (TT)
   * - detailed route passes
     - 21,934, 1,925, 1,012, 19, 0
     - 21,598, 1,919, 990, 8, 1, 1, 0
   * - detailed route time
     - 95 min on 14 threads
     - 80 min on 14 threads
   * - wire, vias
     - 657,347 um, 922,593
     - 662,901 um, 908,931
   * - setup at SS, extracted (WNS, TNS)
     - -55.1 ps, -756.5 ps
     - -30.9 ps, -289.0 ps
   * - hold at TT and FF, extracted
     - -3.2 ps, -6.8 ps
     - +7.8 ps, -4.5 ps
   * - slew violations at SS
     - 72
     - 10

The global-route estimate read +10.8 ps and the extraction -30.9 ps, so the
estimate was 42 ps optimistic on the worst path this time, more than the 28 ps
measured on ``route-6``. The worst path runs from the SRS input registers into
the row DFT's twiddle pairs (``u_dft_row/gen_twiddle[2].pair_q[11]``), the
same kind of long x1-driven net as on ``route-6``.

ECO on route-7
--------------

``eco-7`` (``make eco BUILD=build/r7 ROUTE_CORES=14``) read the extraction of
``route-7`` and repaired it on the ECO's own timing, before routing:

.. code-block:: text

   eco before: slow    setup  -30.9 ps, hold    9.8 ps
   eco before: typical setup  137.8 ps, hold    7.8 ps
   eco before: fast    setup  160.1 ps, hold   -4.5 ps
   eco before: setup TNS -289.0 ps, 10 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 16 buffers in 14 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco: 1 Vt swaps, 0 cells resized or moved, 23 cells added, 344 cells beside them, 717 nets to route

The slew repair alone met setup on all but two endpoints. The router then
took 21 minutes for its first pass (2,900 violations) and about 20 for each
of the next (1,728, then 807), and stopped in the third with DRT-1231 on the
scan-enable pins of four flops that no change had touched, among them
``u_product/beams[126]/SE``. Those pins hang on the scan-enable buffer tree,
whose nets run across the whole die and were ripped up near the new cells
without pin access of their own. The stage failed after 53 minutes, so the
layout was not repaired. The retry that the stage then carried (add the
cell's nets and route again) never ran, since the router's message did not
reach the log file it read, and it was taken out.

What the ECO stage still needs: either route again every net that crosses
the changed regions, not only those of neighbouring cells, or fall back to
destroying every wire and routing from the kept guides, which costs a full
detailed route (80 to 95 minutes here).

Sign-off of route-7
-------------------

With the ECO failed, ``signoff-3`` judged ``route-7`` as routed. Its
``7_eco.odb`` is a copy of ``7_route.odb`` made outside the flow, and ``make
gds`` then built the final database, filler cells, extraction and GDS from
it. This is the
one step of the run that the committed flow does not repeat.

``signoff-3`` (``signoff run signoff/sca.toml -D flow=build/r7 -j 12
--record``, 30 minutes) ended in SIGNOFF FAIL with 24 checks passed: the
pending rows of ``route-6`` still stood for the classes that ``route-7``
closes, and one clock pin broke the clock slew limit at TT (65.2 ps against
60 ps at ``u_select/capture_index[1]/CLK``), which had no row. The lines of
the checks that changed from ``signoff-2``:

.. code-block:: text

   FAIL  electrical   17 of 20 items passed, 763 s
           fail pending/fanout/*: nothing fails under the pending row sca:electrical:fanout/*: remove the row
           fail slew/func/SS: 10 pins over; worst u_select/_08831_/A 0.3433 ns (at most 0.32), ...
   FAIL  slack        33 of 38 items passed, 767 s
           fail pending/hold/func/TT: nothing fails under the pending row sca:slack:hold/func/TT: remove the row
           fail setup/func/SS: -0.030898 ns (at least 0), u_srs_in/beat_data[104]$_DFF_P_/QN to
                u_dft_row/gen_twiddle[2].pair_q[11]$_DFF_P_/D; 24 of 28138 endpoints miss, by 0.289 ns in all
           fail hold/func/FF: -0.005087 ns (at least 0), scan_in[0] to u_bus_pipe/stage2_q[255]$_DFF_P_/SI;
                1 of 28133 endpoints miss, by 0.005087 ns in all
   FAIL  ir           2 of 4 items passed, 947 s
           fail pending/drop/VDD: nothing fails under the pending row sca:ir:drop/VDD: remove the row

.. list-table::
   :header-rows: 1

   * - class
     - ``signoff-2`` (``route-6``)
     - ``signoff-3`` (``route-7``)
     - cause of the change
   * - setup at SS
     - -55.1 ps, 56 endpoints, TNS -756.5 ps
     - -30.9 ps, 24 endpoints, TNS -289.0 ps
     - repair margins and locked legalization at global route
   * - hold at TT
     - -3.2 ps, 2 endpoints
     - met
     - TT loaded where hold is repaired
   * - hold at FF
     - -6.8 ps, 69 endpoints
     - -5.1 ps, 1 endpoint (``scan_in[0]``)
     - hold repaired after setup's placement changes, 7 ps margin
   * - slew at SS
     - 72 bus D pins, worst 429 ps
     - 10 pins, worst 343 ps, none on the bus
     - bus registers at their pins
   * - clock fanout
     - 25 against 24
     - met
     - tree clusters of at most 20
   * - IR drop, VDD and VSS
     - 3.11%, 3.20%
     - 2.70%, 2.72%
     - macro-grid M5 at half the pitch
   * - clock slew at TT
     - met
     - 65.2 ps on one pin against 60 ps
     - not found yet, but the tree's clusters changed
   * - hold buffers (final)
     - 6,348
     - 4,506 (HB4xp67)
     - the kit's delay cells allowed

The pending rows of the closed classes are removed and a row is added for
the clock pin. ``signoff-3b`` ran the four affected checks again on the
updated rows (``--only slack,electrical,ir,clocks``, 26 minutes):

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 479 s
   OPEN  slack        33 of 36 items passed, 480 s
   PASS  ir           2 of 2 items passed, 852 s
   OPEN  clocks       14 of 16 items passed, 1531 s

Every miss is now under its row, so the block stands at SIGNOFF OPEN, not
signed off. The project's checks on the final
database of ``route-7``: ``make loops`` (every bank positive, macro to R1
+123.1 ps and more, ``runs/loops-route-7.rst``), ``make design-report`` (SLVT
14.78% of cells, port registers -23.2 to +31.2 ps at SS, macro lead 37.4 to
54.9 ps at SS and 12.6 to 40.0 ps at FF), ``make hold-report`` (4,506 hold
buffers, 66% of them removable only by a common clock path), ``make
scan-sim`` (8 of 8 chains), ``make bus-sim`` (pass, zero-delay cell models),
``make bus-sim-sdf`` (pass, below) and ``make unit-map`` (``runs/unit_map_route_7.png``).

What is left
------------

- The ECO stage's detailed route: see above. Until it routes to the end,
  setup at SS (-30.9 ps), one FF hold endpoint and 10 slew pins stay open.
- The estimate is still 42 ps optimistic on the worst path. The margin of
  30 ps measured on ``route-6`` did not cover ``route-7``.
- The macro clock lead reaches 54.9 ps at SS (power bank 2) against its
  40 ps aim.
- ``route-7`` was built before the synthesis setting that makes the flow
  repeat, and before the ECO stage lost its retry.

Bus latency with SS delays
--------------------------

``make bus-sim-sdf`` (``flow/bus_sim_sdf.py``) simulates the final netlist in
Icarus with the SDF that OpenSTA writes at SS from the extracted SPEF, late
delays without the OCV derate. Icarus looks up every SDF entry in the flat
netlist at 10 to 20 ms each, so a whole-chip annotation did not finish in two
hours. The delays therefore go on the bus cone only (the 530 bus registers,
their wires and buffers and the clock tree from the port), which is closed
under fan-in, and every other cell switches without delay. Hold-side delays
and OCV are not simulated, and the register file's model has no delays.

On ``route-7`` (run ``bus-sdf-7``) 2,407 of 90,982 cells and 3,202 of 229,980
wires carried delays, and the bench clocks its front end at the mean clock
arrival of 379.3 ps, as the SDC's port budgets do:

.. code-block:: text

   bus outputs changed 521.1 to 627.2 ps after the rising clk edge at the port (59053 changes)
   bus latency 2: PASS, 503 cycles of 265 bits checked, 0 mismatched

On the final netlist of ``route-6`` the same script failed at latencies 1 and 3
(504 and 502 mismatched cycles), with an input buffer's delay set to 900 ps
in the SDF (126 cycles), and with one stage-2 register bypassed (267
cycles). Those bad inputs were not run again on ``route-7``.

ECO stage rework on route-7 (eco-7b, eco-7c)
--------------------------------------------

Three findings from ``eco-7`` shaped the ECO stage that ``make eco`` now runs
(``flow/eco_swap.tcl``, ``flow/eco.tcl``, ``flow/eco_route.sh``):

- Four of the ten slew misses sit on x1 flops and gates that drive long nets,
  and the setup misses run through them. The kit's Vt flavours share one
  layout, so an LVT cell swapped to its SLVT equivalent keeps every pin and
  wire, and the extracted parasitics stay exact.
- A swap made in the repair session leaves the resizer to estimate the
  swapped cells' nets again from the global route: ``repair_design`` then
  stopped with RSZ-0074 on ``u_merge/kept_word[95]``. The swaps therefore run
  in a session of their own, which writes ``7_eco_swap.odb``. The repair
  session reads it with the same parasitics.
- The detailed router routes every net that has a guide. With the guides of
  the untouched nets cleared (``eco-7``), those nets had no pin access, and
  the router stopped on one of them (DRT-1231). With every guide kept (first
  try of ``eco-7b``), track assignment took 441,555 vertical wires, a full
  route, so the trial was stopped. A pass of the router sweeps the whole block
  either way (18 to 21 minutes at 14 threads in ``eco-7``). Where an ECO
  changes a cell's footprint or place, the stage therefore routes every net
  again from its guide, as the route stage does. Where it changes only Vt
  flavours, it routes nothing.

``eco-7b`` and ``eco-7c`` ran the swap and repair sessions on ``route-7``'s
routed database and extraction, in a scratch folder on 4 threads. They ran no
detailed route, because the release run's route needed the machine's memory.
The swap session (``reports/7_eco.txt``):

.. code-block:: text

   eco before: slow    setup  -30.9 ps, hold    9.8 ps
   eco before: fast    setup  160.1 ps, hold   -4.5 ps
   eco before: setup TNS -289.0 ps, 10 slew and 0 capacitance violations
   eco: worst register clock-pin slew 68.7 ps
   eco: clock pins over 57 ps: 8 pins, 3 drivers, 3 swapped to SLVT
   eco: pins over their slew limit at SS: 10 pins, 4 drivers, 4 swapped to SLVT
   eco: 6 endpoints under the 3 ps hold margin (shortfall 14.1 ps), 6 clock drivers tried in SLVT, 5 kept; 2 endpoints left (shortfall 5.7 ps)
   eco after the swaps: slow    setup   -0.3 ps, hold    9.7 ps
   eco after the swaps: typical setup  137.8 ps, hold    7.7 ps
   eco after the swaps: fast    setup  160.1 ps, hold    0.1 ps
   eco after the swaps: setup TNS -0.3 ps, 0 slew and 0 capacitance violations

Four Vt swaps on slew drivers took setup at SS from -30.9 to -0.3 ps and
cleared every slew miss. For hold, the clock buffer ahead of a missing
endpoint is tried in SLVT, so that the capturing clock comes earlier. The
flops on that buffer then launch earlier too, so a swap stands only where the
shortfall to the hold margin falls, the worst hold slack gets no worse and
setup stays above its margin. The first version of that test asked for setup
above the margin outright, and with setup still at -0.3 ps it kept none of
six. The second kept one (hold -4.5 to +0.1 ps), and the third, counting the
shortfall over all endpoints under the margin, kept five. The clock-pin figure
is read from the timer's slews with three corners loaded, which give the slow
corner's (68.7 ps against sign-off's 65.2 ps at TT on ``route-7``), so the
test is stricter than sign-off's. Asking the timer for a clock-path slew limit
(``set_max_transition -clock_path``) listed no register clock pin, and was not
used.

A last part of the swap session holds the port registers to the
specification's 40 ps from the mean clock arrival: the clock buffer of a
late one is tried in SLVT, that of an early one in LVT, and kept where the
worst offset falls and hold and setup hold. The tree stage of the release
build reported port registers up to +62.1 ps (SS, derated, before route),
against +41.3 ps on ``route-7`` at the same stage. Run on ``route-7`` with
the window narrowed to 25 ps to see it act (``eco-7d``):

.. code-block:: text

   eco: port registers of clk within 31.8 ps of the mean at SS (derated) before the swaps, 24.3 ps after; 1 clock drivers tried, 1 kept (window 25 ps)

The flow's window is 37 ps (``ECO_PORT_MARGIN`` = 3), read with the 5%
derate, so about 35 ps without the derate.

The repair session then (``eco-7c``):

.. code-block:: text

   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   eco after the setup Vt swaps: slow    setup   11.9 ps, hold    9.7 ps
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco after repair: slow    setup   11.9 ps, hold    9.7 ps
   eco after repair: typical setup  137.8 ps, hold    7.7 ps
   eco after repair: fast    setup  160.1 ps, hold    3.1 ps
   eco: 4 Vt swaps, 0 cells resized or moved, 2 cells added, 4 nets on them

The Vt swaps of the repair session aim at 10 ps (``ECO_VT_SETUP_MARGIN``),
since they move no wire, and the margin stands for the change that the full
route after a buffer brings. The two hold buffers need that route, which was
not run on ``route-7``: the release run carries the stage through it.

ECO on the release build
------------------------

The release run (``runs/release-1.0.rst``) carried the ECO stage through its
second route. Before its ECO the build read -3.6 ps of setup at SS, +1.1 ps
of hold at FF, 2 slew misses and port registers up to 58.2 ps from the mean
(SS, derated). After it sign-off read +10.3 ps and +3.3 ps, no slew miss,
and port registers at 45.4 ps (189 of 1,288 over 40.69 ps). The swap
session had read 35.5 ps on the first route. A single-corner SS session
(SDC derates on) read ``u_bus_pipe/stage2_q[130]`` at +48.3 ps from the mean
on the swapped database before the second route, and +47.4 ps on the final
one, so the second route did not move it: the swap session never saw the
register. Its list of port registers comes from timed paths from the inputs
and to the outputs, as the tree stage's does (881 registers there), while
``make design-report`` finds 1,313 by the ports' nets and sign-off counts
1,288. The bus pipeline's second stage (271 registers at the south edge,
mean +39.8 ps, worst +45.4 ps in the design report) is among those missed.
The flow's final report on the rerouted database read +10.3 ps of setup
at SS and +3.3 ps of hold at FF, as sign-off did.
