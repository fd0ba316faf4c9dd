Release run 1.0
===============

``make signoff`` ran from a clean checkout, with ``build/`` absent, on a
machine of 15 cores and 47 GB, with ``NUM_CORES=14``. The checkout is a
fresh clone of the repository, and nothing was copied into it.

How the run went
----------------

The run did not go through in one command. It started on commit 0b9fbd3.
The post-route ECO stage changed four times while the first stages ran and
after they had run, and each time the checkout was moved to the new commit
and ``make signoff`` was started again in the same folder. Every stage is
rebuilt when the content of one of its inputs changes (the content stamps in
``build/flow/hash``). No commit in between changed an input of a stage
before the ECO, so synthesis, floorplan, scan, placement, tree, global and
detailed route ran once each. From the ECO on, every stage ran at the last
commit. What ran, in UTC on 2026-12-21:

.. list-table::
   :header-rows: 1

   * - time
     - commit
     - what make did
   * - 00:44:55
     - 0b9fbd3
     - synthesis (211 s), floorplan, power grid, scan (19 s), placement
       (366 s), tree (591 s) and global route with repair (1,130 s), then
       stopped at the start of detailed route
   * - 01:30:20
     - d207a18 (ECO scripts only)
     - detailed route from its start. make itself was stopped at 01:32 to
       take later ECO commits, and the router ran on alone to its end at
       02:54:22 (5,028 s).
   * - 02:54:23
     - a4fbf0e (ECO scripts only)
     - extraction (50 s) and ECO swap session (277 s). The ECO repair
       session stopped on RSZ-0074 (below).
   * - 03:19:33
     - a3e5d5c (ECO scripts only)
     - ECO swap and repair sessions, stopped in the ECO route to take the
       next commit
   * - 03:37:55
     - 9a2e3d1 (ECO scripts only)
     - ECO swap (292 s) and repair (330 s) sessions, ECO route, final
       stage, GDS, ``signoff run``, the project's checks and the views
   * - 03:56
     - 46f8367 (``signoff/pending`` only)
     - the checkout moved during the ECO route, and make's later steps read
       the new pending rows

The ECO changes between the commits, each from a named failure:

- a4fbf0e. The repair session stopped on RSZ-0074
  (``u_merge/kept_word[223]``). The resizer's own Vt swap left it to estimate
  the swapped cell's nets from the incrementally loaded global route, which
  does not reach the register file's pin. A trial without a global route
  loaded crashed in the router's callback on the resizer's swap (signal 11
  in ``GlobalRouter::addDirtyNet``).
- a3e5d5c. The setup Vt swaps moved into the swap session, made by odb one
  cell at a time. The port-register swaps walk up to four tree buffers and
  judge the sum of what the registers exceed the window by. One swap per
  register had left the worst port register at 44.5 ps (SS, derated), and
  this took it to 35.5 ps.
- 9a2e3d1. A tree buffer whose clock pins stay over 57 ps is tried at other
  sizes. On this build the buffer
  (``clkbuf_4_3__f_u_product/operand_clk``) is a BUFx24 already. BUFx16f
  and BUFx12f read 66.2 and 68.5 ps against 64.8 ps (slow corner), so none
  was kept.

Layout
------

.. image:: unit_map_release_1_0.png
   :alt: Unit map of the release build (make unit-map on release-1.0)

``make unit-map`` on the final database of ``release-1.0``: the register
files in two columns left of the middle, covariance bank 2 to their east,
the bus pipeline in the east under its pins on the north and south edges.

Stages
------

.. code-block:: text

   synth 210.69 s        (85,195 cells)
   5_place 366.16 s      (84,373 cells, SLVT 14.5%, 530 bus registers under their pins)
   6_cts 590.93 s        (3,735 hold buffers)
   7_groute 1129.61 s    (0 overflow; +15.5 ps estimated setup after repair, 609 hold buffers)
   7_route 5028.48 s     (violations 20,804, 2,058, 1,016, 25, 0; 656,291 um)
   7_extract 50.40 s
   7_eco_swap 291.63 s
   7_eco 330.12 s
   7_eco_route 4346.27 s (every net from its guide: 20,775, 1,898, 1,048, 6, 0; 656,305 um)
   8_final 288.50 s
   8_gds 14.50 s

The ECO (``reports/7_eco.txt``):

.. code-block:: text

   eco before: slow    setup   -3.6 ps, hold   13.2 ps
   eco before: fast    setup  161.8 ps, hold    1.1 ps
   eco before: setup TNS -3.6 ps, 2 slew and 0 capacitance violations
   eco: worst register clock-pin slew 66.0 ps
   eco: clock pins over 57 ps: 16 pins, 1 drivers, 1 swapped to SLVT
   eco: pins over their slew limit at SS: 2 pins, 1 drivers, 1 swapped to SLVT
   eco: 2 endpoints under the 3 ps hold margin (shortfall 2.8 ps), 2 clock drivers tried in SLVT, 2 kept; 1 endpoints left (shortfall 1.0 ps)
   eco: port registers of clk within 58.2 ps of the mean at SS (derated) before the swaps, 35.5 ps after; 2 clock drivers tried, 2 kept (window 37 ps)
   eco: 1 endpoints under the 10 ps setup margin for Vt swaps (shortfall 13.6 ps), 2 cells tried in SLVT, 2 kept; 0 endpoints left (shortfall 0.0 ps)
   eco after the swaps: slow    setup   11.3 ps, hold   13.2 ps
   eco after the swaps: fast    setup  161.8 ps, hold    2.0 ps
   eco: 15 register clock pins over 57 ps (worst 64.8 ps) on 1 tree buffers, 0 sized up; 15 pins over after (worst 64.8 ps)
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco after repair: slow    setup   11.3 ps, hold   13.2 ps
   eco after repair: typical setup  139.2 ps, hold    9.1 ps
   eco after repair: fast    setup  161.8 ps, hold    3.1 ps
   eco after repair: setup TNS 0.0 ps, 0 slew and 0 capacitance violations
   eco: SLVT 12807 of 95144 cells
   eco: 0 Vt swaps, 0 cells resized or moved, 7 cells added, 14 nets on them
   eco route: 89813 nets routed from their guides, 0 violations left

Sign-off
--------

``signoff run signoff/sca.toml -D flow=build/flow -j 14`` (from
``flow/signoff.sh``), 25 minutes:

.. code-block:: text

   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  bench        16 of 16 items passed, 125 s
   PASS  crossings    7 of 7 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  grid         7 of 7 items passed, 267 s
   PASS  lvs          7 of 7 items passed, 334 s
   PASS  macros       7 of 7 items passed, 340 s
   PASS  electrical   19 of 19 items passed, 455 s
   PASS  parasitics   3 of 3 items passed, 455 s
   PASS  slack        36 of 36 items passed, 458 s
   PASS  corners      11 of 11 items passed, 458 s
   PASS  gatesim      24 of 24 items passed, 660 s
   PASS  power        4 of 4 items passed, 681 s
   PASS  drc          3 of 3 items passed, 700 s
   PASS  mutants      2 of 2 items passed, 752 s
   PASS  rtl          7 of 7 items passed, 818 s
   PASS  ir           2 of 2 items passed, 899 s
   PASS  routing      6 of 6 items passed, 962 s
   PASS  exceptions   3 of 3 items passed, 1491 s
   FAIL  clocks       11 of 16 items passed, 1492 s
           fail port_skew/func/SS/clk: 0.045414 ns (at most 0.04069), u_bus_pipe/stage2_q[130]$_DFF_P_/CLK at 0.4338, mean 0.3884; 189 of 1288 port registers over
           fail port_skew/func/TT/clk: 0.042145 ns (at most 0.04069), u_bus_pipe/stage2_q[130]$_DFF_P_/CLK at 0.3293, mean 0.2871; 15 of 1288 port registers over
           fail port_skew/func/FF/clk: 0.040783 ns (at most 0.04069), u_bus_pipe/stage2_q[130]$_DFF_P_/CLK at 0.2707, mean 0.2299; 2 of 1288 port registers over
           fail slew/func/TT: 63.311 ps (at most 60), u_product/gen_unit[2].bi[1]$_DFF_P_/CLK; 13 of 13741 pins over [open: ...]
           fail slew/shift/TT: 63.311 ps (at most 60), u_product/gen_unit[2].bi[1]$_DFF_P_/CLK; 13 of 13741 pins over [open: ...]
   PASS  constrained  19 of 19 items passed, 1492 s
   PASS  sdc          23 of 23 items passed, 1493 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.010331, recorded as -0.030898 (within 0.0163)
   figures: synth_cells=85188 die_area_um2=26920 core_area_um2=26206 cell_area_um2=13216 wire_length_um=6.5631e+05
            power_mw=105.01 period_ns=0.8138 setup_slack_ns=0.010331 hold_slack_ns=0.00327 timed_endpoints=57130
   SIGNOFF FAIL sca (not signed off): 26 passed; failed: clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The verdict is **SIGNOFF FAIL**, so release 1.0 is not signed off. What closed
against ``route-7``: setup at every corner (+10.3 ps at SS, was -30.9),
hold at every corner (+3.3 ps at FF, was -5.1), slew (worst 312.5 ps against
320, was 343.3), IR drop 2.70% and 2.72%, DRC, LVS, routing, equivalence,
the RTL comparison and the gate-level bench. What failed:

- Port registers of ``clk``: 45.4 ps from the mean arrival at SS (189 of
  1,288 registers over 40.69 ps), 42.1 at TT, 40.8 at FF, all in the bus
  pipeline's second stage. The swap session had read the worst at 35.5 ps
  (SS, derated) before the ECO route, which took every net, clock nets too,
  again from its guide. The second route did not move the register. The swap
  session never saw it, because its list of port registers (timed paths from
  the inputs and to the outputs) misses that stage, which ``make
  design-report`` and sign-off count. ``runs/closure-1.rst`` (ECO on the
  release build) gives the measurements on the swapped and final databases.
- Clock-pin slew at TT: 63.3 ps on 13 pins of one BUFx24 tree buffer in
  ``u_product``, under its pending row.
- ``record``: the figures of this build differ from those recorded by
  ``signoff-3`` on ``route-7``. The run below records them.

The block of tool lines above leaves out the line of the ``lock`` check. The
lock check was not applicable in the release folder, because no locked limits
were found from it. ``signoff-4`` below, from the working checkout on the
same build, compared them and passed.

The project's checks and views
------------------------------

``flow/signoff.sh`` ran them after ``signoff run`` on the final database.
Its summary line is ``7 passed, 2 failed``, and the failures are ``signoff
run`` and ``make design-report``:

.. code-block:: text

   make reset-sim      8 passed, 0 failed
   make scan-sim       8 passed, 0 failed (chains 0 to 6 on clk, 1,958 or 1,959 flops; chain 7 on hclk, 28)
   make bus-sim        bus latency 2: PASS, 9999 cycles of 265 bits checked, 0 mismatched
   make loops          every loop slack is positive (runs/loops-release-1.0.rst)
   make design-report  FAIL: south port registers u_bus_pipe/stage2_q[*] up to +45.4 ps from the clk mean
   make hold-report    4252 chains of 4346 hold buffers traced
   make views          LEF, netlist, SDC func and shift, Liberty at SS, TT and FF, SPEF, GDS
   make views-check    views: 10 passed, 0 failed

The design report at SS (``reports/design_slow.txt``):

.. code-block:: text

   SLVT 12807 of 91332 standard cells, 14.02% by count (limit 25.0%), 12.41% by area
   clock  registers      min     mean      max     skew
   clk        13711    350.3    388.4    434.2     83.9
   hclk          30    119.7    120.6    121.5      1.8
   edge   clock  registers      min     mean      max  furthest register (offset)
   north  clk          265    +15.9    +22.0    +26.5  u_bus_pipe/stage1_q[221]$_DFF_P_ (+26.5)
   east   clk          155     -4.3     +0.6    +26.6  u_readout/cov_tuser[14]$_DFFE_PP_ (+26.6)
   south  clk          271    -25.4    +39.8    +45.4  u_bus_pipe/stage2_q[130]$_DFF_P_ (+45.4)
   west   clk          597    -22.9     +1.8    +31.9  u_srs_in/tlast_err$_SDFF_PP0_ (+31.9)
   macro clocks ahead of their bank's flops by 35.9 to 53.9 ps

Since the slow half failed, make did not run the fast half of the design
report.

Time
----

The last ``make signoff`` ran 8,259 s (2 h 18 min, from the ECO to the
project's checks). From the first start at 00:44:55 to its end at 05:55:34
took 5 h 11 min, including the stops above. The stages before the ECO took
2,332 s plus the detailed route's 5,028 s.

Sign-off from the working checkout (signoff-4)
----------------------------------------------

``signoff run signoff/sca.toml -D flow=<release build> -j 8 --record --out
build/signoff_release``, from the working checkout at 46f8367 on the
release build, compares the lock and records the build's figures in
``runs/signoff.csv``. It took 30 minutes and ran while the release run's
project checks went on:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  clocks       11 of 16 items passed, 1646 s
           fail port_skew/func/SS/clk: 0.045414 ns (at most 0.04069), u_bus_pipe/stage2_q[130]$_DFF_P_/CLK at 0.4338, mean 0.3884; 189 of 1288 port registers over
           fail port_skew/func/TT/clk: 0.042145 ns (at most 0.04069), ...; 15 of 1288 port registers over
           fail port_skew/func/FF/clk: 0.040783 ns (at most 0.04069), ...; 2 of 1288 port registers over
           fail slew/func/TT: 63.311 ps (at most 60), u_product/gen_unit[2].bi[1]$_DFF_P_/CLK; 13 of 13741 pins over [open: ...]
           fail slew/shift/TT: 63.311 ps (at most 60), ...; 13 of 13741 pins over [open: ...]
   SIGNOFF FAIL sca (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as in the release run. The pending row for the
port registers (``sca:clocks:port_skew/*``) was written while this run was
going, and it did not apply to it. No run has judged that row yet.
