Release run 1.3
===============

Run ``release-1.3`` is ``make signoff NUM_CORES=14`` from a fresh clone of
72ff3ce, with ``build/`` absent, on a machine with 15 cores (AMD EPYC) and
47 GB. It started at 23:34:57 UTC on 2026-12-22, the checkout never moved,
make was started once and ended at 01:49:52 on 2026-12-23 (2 h 15 min).
Beside it ran a synthesis of another checkout (``pol-synth-1``, one thread)
and two ``signoff run --only power`` on older databases (``vt-power-before``,
``vt-power-after``, ``runs/vt-recovery.rst``), all during its first hour.

The RTL (50fb823), the constraints and the outline are those of release
1.2. The flow differs from release 1.2 in three places:

- The tree stage restitches the scan chains in clock-tree order
  (``flow/scan_order.tcl``, commit 489b487, ``runs/tree-levers.rst``). The
  hang of the ungated subtrees on the gates' tree (``flow/clock_rehang.tcl``)
  is in the flow but off (``CLOCK_REHANG = 0``), since ``cand-1`` missed the
  port-register window with it.
- The ECO's swap session turns SLVT data cells with 40 ps of setup slack or
  more into LVT (``runs/vt-recovery.rst``).
- The ECO's repair session routes nets that lost their wires without a
  changed cell (the cause of ``cand-1``'s two open clock nets).

``make signoff`` ended with ``8 passed, 2 failed``: ``signoff run`` ended in
SIGNOFF FAIL on the ``record`` check alone (cell area 12,943 um2 against
the recorded 13,216, bound 264), and ``make views-check`` failed on the
slow-corner timing model (below). After ``runs/signoff.csv`` was renewed
(commit d8a8a91), ``signoff run --release`` on the same build ended in
**SIGNOFF PASS** (``signoff-7``).

Stages
------

From ``build/flow/sca/times.txt``, beside ``release-1.2`` (another machine,
15 cores at 2.0 GHz):

.. list-table::
   :header-rows: 1

   * - stage
     - ``release-1.2``
     - ``release-1.3``
   * - synthesis
     - 274.50 s, 85,188 cells
     - 141.01 s, 85,188 cells
   * - placement
     - 481.16 s
     - 253.28 s
   * - clock tree
     - 729.44 s, 3,733 hold buffers
     - 391.61 s, 12 leaf buffers moved, 8 chains restitched in tree order
       (17 scan-only buffers removed), 1,612 hold buffers
   * - global route and repair
     - 1,337.90 s, 613 hold buffers
     - 681.36 s, 0 overflow, 107 hold buffers, setup +6.4 ps after repair
       (flow estimate)
   * - detailed route
     - 7,833.93 s
     - 3,439.24 s, 0 violations (20,859, 1,952, 1,073, 34, 3, 3, 0),
       656,431 um
   * - extraction
     - 82.57 s
     - 31.29 s
   * - ECO swap session, repair session, route
     - 513.41 s, 404.40 s, 0.11 s
     - 350.71 s, 176.58 s, 0.05 s (no net to route)
   * - ECO extraction
     - 81.60 s
     - 34.18 s
   * - last round: swap, repair, route
     - 349.91 s, 387.17 s, 0.12 s
     - 252.45 s, 175.38 s, 0.05 s (no net to route)
   * - final stage, GDS
     - 430.78 s, 31.06 s
     - 213.64 s, 11.46 s

``signoff run`` took 897 s, and the project's checks and views the rest of
the run.

The ECO
-------

``reports/7_eco.txt`` (first round, on the detailed route's extraction;
the per-tier lines of the Vt recovery left out):

.. code-block:: text

   eco before: slow    setup   -7.9 ps, hold    6.3 ps
   eco before: typical setup  139.1 ps, hold    8.0 ps
   eco before: fast    setup  161.8 ps, hold    2.6 ps
   eco before: setup TNS -7.9 ps, 12 slew and 0 capacitance violations
   eco: clock pins over 57 ps: 0 pins, 0 drivers, 0 swapped to SLVT
   eco: pins over their slew limit at SS: 12 pins, 5 drivers, 5 swapped to SLVT
   eco: 1 endpoints under the 3 ps hold margin (shortfall 0.4 ps), 1 clock drivers tried in SLVT, 1 kept; 0 endpoints left (shortfall 0.0 ps)
   eco: 1295 port registers of clk within 58.0 ps of the mean at SS (derated) before the swaps, 36.7 ps after; 15 clock drivers tried, 15 kept (window 37 ps)
   eco: Vt recovery: 10642 SLVT data cells with at least 40 ps of setup slack became LVT (2000 at 200 ps, 2459 at 150 ps, 3530 at 100 ps, 1674 at 75 ps, 979 at 40 ps), 1677 put back; SLVT cells 13572 before, 2930 after
   eco: 2 endpoints under the 10 ps setup margin for Vt swaps (shortfall 17.6 ps), 12 cells tried in SLVT, 4 kept; 0 endpoints left (shortfall 0.0 ps)
   eco after the swaps: slow    setup   10.2 ps, hold   15.2 ps
   eco after the swaps: fast    setup  161.9 ps, hold    3.3 ps
   eco: 0 register clock pins over 57 ps (worst 54.5 ps) on 0 tree buffers, 0 sized up; 0 pins over after (worst 54.5 ps)
   eco: SLVT 2934 of 92487 cells
   eco: 0 Vt swaps, 0 cells resized or moved, 0 cells added, 0 nets on them
   eco: 0 nets without wires and without a changed cell, routed with the rest: none
   eco route: no net to route

The last round (``reports/7_eco_last.txt``) found setup +10.2 ps at SS and
hold +3.3 ps at FF, moved no port register, turned 358 more SLVT cells
into LVT (2,934 to 2,576) and had nothing to repair or route. Every wire of
the detailed route stands in the final layout.

Sign-off
--------

``signoff run signoff/sca.toml -D flow=build/flow -j 14`` (from
``flow/signoff.sh``):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  bench        16 of 16 items passed, 79 s
   PASS  crossings    7 of 7 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  macros       7 of 7 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  lvs          7 of 7 items passed, 253 s
   PASS  electrical   19 of 19 items passed, 317 s
   PASS  parasitics   3 of 3 items passed, 319 s
   PASS  slack        36 of 36 items passed, 321 s
   PASS  corners      11 of 11 items passed, 321 s
   PASS  gatesim      24 of 24 items passed, 365 s
   PASS  power        4 of 4 items passed, 464 s
   PASS  drc          3 of 3 items passed, 515 s
   PASS  rtl          7 of 7 items passed, 532 s
   PASS  mutants      2 of 2 items passed, 553 s
   PASS  ir           2 of 2 items passed, 589 s
   PASS  routing      6 of 6 items passed, 640 s
   PASS  constrained  19 of 19 items passed, 896 s
   PASS  clocks       16 of 16 items passed, 896 s
   PASS  exceptions   3 of 3 items passed, 896 s
   PASS  sdc          23 of 23 items passed, 897 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 12943, recorded as 13216 (within 264)
   figures: bench_cycles_per_vector=4 bench_burst_cycles_per_vector=4 bench_hold_cycles_per_vector=4 synth_cells=85188 die_area_um2=26920 core_area_um2=26206 cell_area_um2=12943 wire_length_um=6.5643e+05 power_mw=104.2 period_ns=0.8138 setup_slack_ns=0.01024 hold_slack_ns=0.003252 timed_endpoints=57130 exceptions=16 excepted_endpoints=64 max_delays_ns=0.8138
   SIGNOFF FAIL sca (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The closest items (from ``build/signoff/sca/report.json``):

.. code-block:: text

   clocks  port_skew/func/SS/clk  0.035626 ns (at most 0.04069), u_bus_pipe/stage2_q[245]$_DFF_P_/CLK at 0.4244, mean 0.3888; 0 of 1289 port registers over
   clocks  port_skew/func/TT/clk  0.035788 ns (at most 0.04069), u_bus_pipe/stage2_q[245]$_DFF_P_/CLK at 0.3233, mean 0.2875; 0 of 1289 port registers over
   clocks  port_skew/func/FF/clk  0.037535 ns (at most 0.04069), u_bus_pipe/stage2_q[245]$_DFF_P_/CLK at 0.2677, mean 0.2302; 0 of 1289 port registers over
   clocks  slew/func/TT           51.169 ps (at most 60), u_product/operand_bk_q[35]$_DFF_P_/CLK; 0 of 13741 pins over
   slack   setup/func/SS          0.01024 ns (at least 0), u_srs_in/beat_data[160]$_DFF_P_/QN to u_dft_row/gen_twiddle[1].pair_q[13]$_DFF_P_/D
   slack   hold/func/SS           0.01464 ns (at least 0), s_axis_srs_tuser[4] to u_srs_in/hold_tag_q[4]$_DFF_P_/D
   slack   hold/func/TT           0.011241 ns (at least 0), u_dft_col/diff_real_q[104]$_DFF_P_/QN to u_dft_col/group_power[67]$_SDFF_PN1_/D
   slack   hold/func/FF           0.003252 ns (at least 0), u_select/delay_index[0][1]$_DFF_P_/QN to u_pwr_bank[2].u_bank/sum_update_address[5]$_DFF_P_/SI
   ir      drop/VDD               2.6994 % (at most 3), 18.9 mV at u_cov_bank[0].u_bank/u_ram/u_macro (65.514, 110.928)
   ir      drop/VSS               2.7199 % (at most 3), 19 mV at u_pwr_bank[1].u_bank/u_ram/u_macro (57.154, 110.976)
   power   total                  104.2 mW on the run test=workload, mode func, corner TT

The record check failed because the cell area fell by 2.1%, past its 2%
bound: the tree stage added 2,121 fewer hold buffers and global route 506
fewer (1,719 in all against 4,346), and the Vt recovery swaps flavours
only, at the same area. ``signoff run signoff/sca.toml -D flow=<release
build> --only placement --record`` renewed the placement figures of
``runs/signoff.csv`` (die, core, and cell area 13,215.5 to 12,943 um2),
committed as d8a8a91; the other figures lay within their bounds and were
left as recorded.

Release bars
------------

Run ``signoff-7``: ``signoff run signoff/sca.toml -D flow=<release build>
-j 8 --release --out <own folder>``, from a fresh clone of d8a8a91 (72ff3ce
with the renewed record, the polarity scripts behind ``FLOP_POLARITY = 0``
and records) on the release build, beside the run's last project checks
(about 17 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in the run above, with the same figures line.

Beside release 1.2
------------------

Sign-off figures from each release's ``signoff run``; cells, hold buffers
and SLVT from ``make design-report`` and ``make hold-report``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-1.2``
     - ``release-1.3``
   * - setup WNS at SS (release target at least +10.0 ps)
     - +10.5 ps
     - +10.2 ps
   * - hold WNS at FF, TT, SS (flow margin 3 ps)
     - +3.1, +7.2, +14.7 ps
     - +3.3, +11.2, +14.6 ps
   * - port registers of ``clk`` from the mean arrival, SS, TT, FF (limit 40.69 ps)
     - 35.7, 32.8, 34.0 ps
     - 35.6, 35.8, 37.5 ps
   * - worst register clock-pin slew at TT (limit 60 ps)
     - 53.2 ps
     - 51.2 ps
   * - IR drop on VDD and VSS (limit 3%)
     - 2.70%, 2.72%
     - 2.70%, 2.72%
   * - power on the workload at TT (target at most 102.0 mW)
     - 105.1 mW
     - 104.2 mW
   * - cell area (target below 13,215 um2)
     - 13,215 um2
     - 12,943 um2
   * - cells after the ECO, taps and macros included (target at most 85,000)
     - 95,137
     - 92,487
   * - hold buffers, tree stage and global route (target at most 2,000)
     - 4,346 (3,733 and 613)
     - 1,719 (1,612 and 107)
   * - SLVT share of the standard cells (at most release 1.2's 14.18%)
     - 14.18% of 91,325
     - 2.90% of 88,675 (2.67% of their area)
   * - wire length
     - 656,354 um
     - 656,431 um
   * - clock insertion at SS, skew (``make design-report``)
     - 350.9 to 425.4 ps, 74.6 ps
     - 350.6 to 428.9 ps, 78.3 ps
   * - per-bank loop slack at SS with OCV, macro to R1 (``make loops``)
     - +141.8 to +218.3 ps
     - +98.9 to +178.8 ps
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL on ``record`` alone; SIGNOFF PASS with ``--release``
       after the record was renewed

The loops lost 40 to 43 ps because the Vt recovery made every cell on them
LVT (0 SLVT cells on the loop paths, ``reports/loops.txt``); they keep
98.9 ps or more.

Power and cells by class
------------------------

``make power-breakdown`` (``flow/power_breakdown.py`` on ``make classes``
and the sign-off run's per-instance power), beside the breakdown of
``rebuild-1.2`` (``runs/power-breakdown.rst``; a rebuild of release 1.2's
commit on this machine, 105.11 mW):

.. list-table::
   :header-rows: 1

   * - class
     - ``rebuild-1.2`` cells
     - ``release-1.3`` cells
     - ``rebuild-1.2`` mW
     - ``release-1.3`` mW
   * - register-file macros (Liberty)
     - 7
     - 7
     - 47.4
     - 47.39
   * - macro figure stated in the configuration
     - 
     - 
     - 14.0
     - 14.00
   * - clock tree buffers
     - 2,341
     - 2,341
     - 9.02
     - 9.06
   * - clock gates
     - 128
     - 128
     - 0.13
     - 0.13
   * - flops
     - 13,741
     - 13,741
     - 14.60
     - 14.49
   * - inverters on flop outputs
     - 7,713
     - 7,707
     - 2.22
     - 2.19
   * - hold buffers
     - 4,345
     - 1,719
     - 0.50
     - 0.38
   * - other buffers
     - 
     - 3,924
     - 3.49
     - 3.46
   * - combinational logic
     - 
     - 58,579
     - 13.77
     - 13.11
   * - of the total, leakage of all cells
     - 
     - 
     - 1.15
     - 1.05
   * - total
     - 
     - 
     - 105.11
     - 104.20

By flavour in ``release-1.3``: LVT 86,099 cells (24.31 mW internal, 16.47
switching, 0.109 leakage), SLVT 2,576 (0.95, 0.92, 0.035). Of the 0.91 mW
saved against ``rebuild-1.2``, 0.66 are in the combinational logic, as much
as the Vt recovery saved by itself on cand-1's database (``vt-power-after``),
and 0.12 in the hold buffers.

Hold buffers
------------

``make hold-report`` on the final database (``reports/hold_final``), by
the clock branches of launch and capture, at FF on the extraction:

.. code-block:: text

   clock: launch branch to capture branch   chains buffers  share   skew nominal   CRPR   hold   need by nominal by skew
   clk: input port to ungated                  633     647  37.6%   44.6    11.5    0.0    2.4   35.1        32%    100%
   clk: gated to ungated                       473     473  27.5%   26.7    -4.0    3.5   25.7    6.2        90%     93%
   clk: gated to another gate                  223     224  13.0%   48.2    15.8   10.4    5.0   10.4        93%    100%
   clk: input port to gated                    170     170   9.9%   22.1   -10.8    0.0    4.4   15.4         1%    100%
   clk: ungated to gated                       123     123   7.2%   46.0    14.6    0.0    2.4    8.4        91%    100%
   clk: ungated to ungated                      71      71   4.1%    1.6   -27.2    3.7   46.2    3.8         5%     13%
   hclk: input port to ungated                  10      10   0.6%    9.7     0.4   -0.0    4.6    0.0         0%      0%
   clk: gated to the same gate                   1       1   0.1%   42.5     9.7   30.3    3.7    0.0         0%      0%

   most buffers by start unit: port: downlink bus, 529 of 1719 (31%)
   most buffers by cause: removed only by a common clock, 878 of 1719 (51%)

Half of the remaining buffers are on paths from input ports, where no
tree structure gives CRPR: the downlink bus into ``u_bus_pipe`` (529, 36.8
ps of need each, against the bus registers' late clock) and the SRS stream
into ``u_srs_in`` (277). The rest lie between gated and ungated branches
(gated to ungated 473, gated to another gate 224), the pairs that the
rehang shortened and that stay as built with it off.

Project checks and views
------------------------

``flow/signoff.sh`` after ``signoff run``; its summary line is ``8 passed,
2 failed`` (``signoff_run`` for the record check above, and
``views-check``):

.. code-block:: text

   make reset-sim      8 passed, 0 failed
   make scan-sim       8 passed, 0 failed (chains of scan_chains_cts.txt)
   make bus-sim        bus latency 2: PASS, 9999 cycles of 265 bits checked, 0 mismatched
   make loops          report_loops: every loop slack is positive
   make design-report  SLVT 2576 of 88675 standard cells, 2.90% by count (limit 25.0%), 2.67% by area
   make hold-report    1612 chains of 1612 hold buffers traced (tree stage), 1704 chains of 1719 (final)
   make power-breakdown  the tables above
   make views          LEF, netlist, SDC func and shift, Liberty at SS, TT and FF, SPEF, GDS
   make views-check    views: 9 passed, 1 failed

The failing item:

.. code-block:: text

   FAIL Liberty slow by OpenSTA read_liberty, budgets against the flat block
     model differs from the flat block beyond the tolerance: s_axis_srs_tuser[1] setup model 89.7 ps, flat 79.7 ps; cov_tdata[7] hold model 268.8 ps, flat 248.7 ps

   corner   port                       check   flat OCV      flat     model  model-flat  model-OCV
   slow     s_axis_srs_tuser[1]        setup       28.5      79.7      89.7        10.0       61.2
   slow     s_axis_srs_tuser[1]        hold        63.8     102.4      94.3        -8.0       30.6
   slow     cov_tdata[7]               setup      152.6     165.8     165.9         0.2       13.3
   slow     cov_tdata[7]               hold       235.9     248.7     268.8        20.1       32.9
   typical  s_axis_srs_tuser[1]        setup      152.6     190.9     196.8         5.9       44.2
   fast     cov_tdata[7]               hold       113.0     119.4     129.8        10.5       16.9

The slow-corner timing model reads 10.0 ps more setup slack at the SRS
input and 20.1 ps more hold slack at the covariance output than the flat
block, over the check's tolerances of 10 and 20 ps; in release 1.2 the same
figures were 7.2 and 17.3 ps (ports ``s_axis_srs_tuser[0]`` and
``cov_tuser[0]``). The model is optimistic there, and a top that reads it
must keep that margin. Why the difference grew was not found; the check
stays failing and is listed in the README.

Bus latency with SS delays
--------------------------

``make bus-sim-sdf BUS_SDF_DIR=<own folder>`` on the final database and
extraction, run after ``make signoff`` had ended, beside ``signoff-7``:

.. code-block:: text

   bus_sdf: 3237 of 227137 wires and 2442 of 88139 cells annotated
   bus_sdf: netlist and bench built in 98 s
   bus outputs changed 537.6 to 616.8 ps after the rising clk edge at the port (55503 changes)
   bus latency 2: PASS, 503 cycles of 265 bits checked, 0 mismatched
   bus_sdf: simulated in 109 s, exit code 0

As in release 1.1, the delays go on the bus cone only, late delays at SS
without the OCV derate; hold-side delays are not simulated.

Pictures
--------

.. image:: unit_map_release_1_3.png
   :alt: Unit map of the release build (make unit-map on release-1.3)

``make unit-map`` on the final database of ``release-1.3``.

.. image:: release_1_3.png
   :alt: Final layout of release-1.3 (make image)

``make image IMAGE_DB=build/flow/sca/8_final.odb`` on the same database.

What this run does not show
---------------------------

- The ECO's route of changed nets: there were none, in either round, and
  no net lost its wires. ``eco-wires-2`` (``runs/vt-recovery.rst``) shows
  the repair session naming lost nets; their route is not exercised here.
- The cells and power targets: 92,487 cells against 85,000 and 104.2 mW
  against 102.0 (README, Status).
- The release run on another machine: on the machine of ``release-1.2``
  the same make took 4 h 55 min.
