Release run 1.2
===============

Run ``release-1.2`` is ``make signoff NUM_CORES=14`` from a fresh clone of
a8c8ba5, with ``build/`` absent, on the machine of ``release-1.1b`` (15
cores at 2.0 GHz, 47 GB). It started at 04:17:04 UTC on 2026-12-22, the
checkout never moved, make was started once and ended at 09:12:36 (4 h
55 min), and nothing else ran on the machine until ``signoff run`` had
ended. The flow is that of release 1.1 with the three changes of
``runs/cts-6.rst`` and ``runs/eco-route.rst``: leaf buffers moved to their
sinks in the tree stage, an ECO route of the changed nets only, and a last
ECO round that repairs and routes where its swaps leave a check under its
margin. The RTL and the constraints are those of release 1.1. The verdict is
**SIGNOFF PASS**.

Stages
------

From ``build/flow/sca/times.txt``; ``release-1.1`` ran on a faster machine,
``release-1.1b`` on this one:

.. list-table::
   :header-rows: 1

   * - stage
     - ``release-1.1``
     - ``release-1.1b``
     - ``release-1.2``
   * - synthesis
     - 192.78 s
     - 363.70 s
     - 274.50 s, 85,188 cells
   * - placement
     - 347.38 s, 84,373 cells
     - 521.96 s
     - 481.16 s
   * - clock tree
     - 593.42 s, 3,735 hold buffers
     - 859.85 s, 3,735 hold buffers
     - 729.44 s, 12 leaf buffers moved (27.5 to 63.4 um), 3,733 hold buffers
   * - global route and repair
     - 1,028.75 s, 609 hold buffers
     - 1,699.37 s, 609 hold buffers
     - 1,337.90 s, 0 overflow, 613 hold buffers, setup +21.6 ps after
       repair and hold +7.0 ps at FF (flow estimate; ``leaf-1`` read +10.2
       ps and 611 hold buffers at the same point)
   * - detailed route
     - 4,393.06 s
     - 8,850.52 s
     - 7,833.93 s, 0 violations (20,500, 1,965, 948, 28, 6, 6, 0),
       656,354 um
   * - extraction
     - 44.49 s
     - 76.00 s
     - 82.57 s
   * - ECO swap session
     - 323.98 s
     - 541.83 s
     - 513.41 s
   * - ECO repair session
     - 351.29 s, 6 cells added, 1 tree buffer moved
     - 597.54 s
     - 404.40 s, nothing to repair
   * - ECO route
     - 5,224.18 s, every net
     - stopped
     - 0.11 s, no net to route
   * - ECO extraction
     - 47.38 s
     - not run
     - 81.60 s
   * - last round: swap, repair, route
     - 279.80 s (swap only)
     - not run
     - 349.91 s, 387.17 s, 0.12 s (no net to route)
   * - final stage, GDS
     - 359.98 s, 21.79 s
     - not run
     - 430.78 s, 31.06 s

``signoff run`` took 2,198 s, and the project's checks and views the rest of
the run, to 09:12:36.

The ECO
-------

``reports/7_eco.txt`` (first round, on the detailed route's extraction):

.. code-block:: text

   eco before: slow    setup   -3.6 ps, hold   14.7 ps
   eco before: typical setup  138.7 ps, hold    6.7 ps
   eco before: fast    setup  161.6 ps, hold    2.3 ps
   eco before: setup TNS -3.6 ps, 6 slew and 0 capacitance violations
   eco: worst register clock-pin slew 56.4 ps
   eco: pins over their slew limit at SS: 6 pins, 3 drivers, 3 swapped to SLVT
   eco: 4 endpoints under the 3 ps hold margin (shortfall 1.4 ps), 3 clock drivers tried in SLVT, 3 kept; 0 endpoints left (shortfall 0.0 ps)
   eco: 1294 port registers of clk within 51.4 ps of the mean at SS (derated) before the swaps, 44.5 ps after; 16 clock drivers tried, 12 kept (window 37 ps)
   eco: 3 endpoints under the 10 ps setup margin for Vt swaps (shortfall 21.5 ps), 10 cells tried in SLVT, 6 kept; 0 endpoints left (shortfall 0.0 ps)
   eco after the swaps: slow    setup   10.5 ps, hold   14.7 ps
   eco after the swaps: fast    setup  161.6 ps, hold    3.1 ps
   eco: 0 tree buffers with clock pins over 57 ps stood over 25 um from their sinks' median and moved there: none
   eco: 0 Vt swaps, 0 cells resized or moved, 0 cells added, 0 nets on them
   eco route: no net to route

The last round (``reports/7_eco_last.txt``, on the ECO's own extraction)
found hold at 3.1 ps at FF, setup 10.5 ps at SS and no pin over a margin,
swapped 2 clock drivers for the port registers (44.5 to 36.9 ps) and had
nothing to repair or route.

With the leaf buffers at their sinks from the tree stage, the worst
register clock-pin slew on the routed database was 56.4 ps on the ECO's
timing (release 1.1: over 60 ps at TT before the ECO), no tree buffer moved,
and the ECO made Vt swaps only. Every wire of the detailed route stands in
the final layout. The ECO route of the changed nets therefore had nothing to
do in this run; its route of changed nets is shown by ``eco-route-1`` and
``eco-route-2`` (``runs/eco-route.rst``), not by this run.

Sign-off
--------

``signoff run signoff/sca.toml -D flow=build/flow -j 14`` (from
``flow/signoff.sh``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 86 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  structure    7 of 7 items passed, 104 s
   PASS  placement    4 of 4 items passed, 118 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  bench        16 of 16 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 227 s
   PASS  crossings    7 of 7 items passed, 263 s
   PASS  equiv        6 of 6 items passed, 268 s
   PASS  macros       7 of 7 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 584 s
   PASS  electrical   19 of 19 items passed, 777 s
   PASS  parasitics   3 of 3 items passed, 780 s
   PASS  corners      11 of 11 items passed, 783 s
   PASS  slack        36 of 36 items passed, 784 s
   PASS  gatesim      24 of 24 items passed, 959 s
   PASS  power        4 of 4 items passed, 1188 s
   PASS  drc          3 of 3 items passed, 1197 s
   PASS  mutants      2 of 2 items passed, 1233 s
   PASS  rtl          7 of 7 items passed, 1262 s
   PASS  ir           2 of 2 items passed, 1417 s
   PASS  routing      6 of 6 items passed, 1502 s
   PASS  exceptions   3 of 3 items passed, 2195 s
   PASS  constrained  19 of 19 items passed, 2196 s
   PASS  clocks       16 of 16 items passed, 2196 s
   PASS  sdc          23 of 23 items passed, 2198 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_vector=4 bench_burst_cycles_per_vector=4 bench_hold_cycles_per_vector=4 synth_cells=85188 die_area_um2=26920 core_area_um2=26206 cell_area_um2=13215 wire_length_um=6.5635e+05 power_mw=105.13 period_ns=0.8138 setup_slack_ns=0.010513 hold_slack_ns=0.003097 timed_endpoints=57130 exceptions=16 excepted_endpoints=64 max_delays_ns=0.8138
   SIGNOFF PASS sca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The closest items (from ``build/signoff/sca/report.json``):

.. code-block:: text

   clocks  port_skew/func/SS/clk  0.035666 ns (at most 0.04069), u_bus_pipe/stage2_q[141]$_DFF_P_/CLK at 0.4249, mean 0.3892; 0 of 1288 port registers over
   clocks  port_skew/func/TT/clk  0.032822 ns (at most 0.04069), u_bus_pipe/stage2_q[141]$_DFF_P_/CLK at 0.3208, mean 0.288; 0 of 1288 port registers over
   clocks  port_skew/func/FF/clk  0.034045 ns (at most 0.04069), u_bus_pipe/stage2_q[130]$_DFF_P_/CLK at 0.2647, mean 0.2307; 0 of 1288 port registers over
   clocks  slew/func/TT           53.186 ps (at most 60), u_product/operand_bk_q[35]$_DFF_P_/CLK; 0 of 13741 pins over
   slack   setup/func/SS          0.010513 ns (at least 0), u_dft_col/diff_ready_q$_SDFF_PP0_/QN to u_dft_col/group_product[162]$_SDFF_PN1_/D
   slack   hold/func/SS           0.0147 ns (at least 0), u_product/select_beam_q[46]$_DFF_P_/QN to u_pwr_bank[1].u_bank/issue_update_valid$_SDFF_PP0_/SI
   slack   hold/func/TT           0.00716 ns (at least 0), u_product/gen_unit[0].imag_q[11]$_DFF_P_/QN to u_merge/g_queue[23].stored_power[33]$_DFF_P_/SI
   slack   hold/func/FF           0.003097 ns (at least 0), u_dft_col/sum_real_q[71]$_DFF_P_/QN to u_dft_col/first_row_q[37]$_DFF_P_/SI
   electrical slew/func/SS        0 pins over; worst u_product/_14726_/A 0.3181 ns (at most 0.32)
   ir      drop/VDD               2.701 % (at most 3), 18.9 mV at u_cov_bank[0].u_bank/u_ram/u_macro (65.514, 110.928)
   ir      drop/VSS               2.7216 % (at most 3), 19.1 mV at u_pwr_bank[1].u_bank/u_ram/u_macro (57.154, 110.976)
   power   total                  105.1 mW on the run test=workload, mode func, corner TT

``record`` compared the figures with ``runs/signoff.csv`` and passed, so the
file was not written again.

Beside release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-1.1``
     - ``release-1.2``
   * - setup WNS at SS
     - +12.6 ps
     - +10.5 ps
   * - hold WNS at FF, TT, SS
     - +0.7, +10.6, +14.0 ps
     - +3.1, +7.2, +14.7 ps
   * - port registers of ``clk`` from the mean arrival, SS, TT, FF (limit 40.69 ps)
     - 35.2, 35.5, 37.3 ps
     - 35.7, 32.8, 34.0 ps
   * - worst register clock-pin slew at TT (limit 60 ps)
     - 42.3 ps
     - 53.2 ps
   * - IR drop on VDD and VSS
     - 2.70%, 2.72%
     - 2.70%, 2.72%
   * - power on the workload at TT
     - 105.1 mW
     - 105.1 mW
   * - wire length
     - 656,225 um
     - 656,354 um
   * - SLVT share of the standard cells
     - 14.04% of 91,331
     - 14.18% of 91,325
   * - cells after the ECO
     - 95,143
     - 95,137
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

Hold at every corner meets the flow's 3 ps margin (+3.1 ps at FF). Setup at
SS is 2.1 ps under release 1.1's +12.6 ps: the ECO's swaps stop once every
path is over its 10 ps margin for Vt swaps (``ECO_VT_SETUP_MARGIN``), and
here, with no ECO route after them, the ECO's own figure (+10.5 ps) is the
sign-off figure. In release 1.1 the swaps also stopped near 10 ps (+11.3 ps),
and its full ECO route gave +12.6 ps. The worst clock-pin slew at TT is
higher than in release 1.1, whose ECO sized up tree buffers with pins over
57 ps at TT; here no pin was over 57 ps on the ECO's timing, and the
worst at sign-off is 53.2 ps.

Release bars
------------

Run ``signoff-6``: ``signoff run signoff/sca.toml -D flow=build/flow -j 8 --release --out
<own folder>``, from the run's checkout at a8c8ba5 on the same build, beside
the project's checks (about 43 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed as in the run above, with the same figures line.

Project checks and views
------------------------

``flow/signoff.sh`` ran them after ``signoff run`` on the final database;
its summary line is ``9 passed, 0 failed``:

.. code-block:: text

   make reset-sim      8 passed, 0 failed
   make scan-sim       8 passed, 0 failed
   make bus-sim        bus latency 2: PASS, 9999 cycles of 265 bits checked, 0 mismatched
   make loops          report_loops: every loop slack is positive
   make design-report  SLVT 12949 of 91325 standard cells, 14.18% by count (limit 25.0%), 12.54% by area
   make hold-report    3682 chains of 3733 hold buffers traced (tree stage), 4246 chains of 4346 (final)
   make views          LEF, netlist, SDC func and shift, Liberty at SS, TT and FF, SPEF, GDS
   make views-check    views: 10 passed, 0 failed

The design report at SS (``reports/design_slow.txt``):

.. code-block:: text

   clock  registers      min     mean      max     skew
   clk        13711    350.9    389.2    425.4     74.6
   hclk          30    117.3    118.1    119.1      1.8
   edge   clock  registers      min     mean      max  furthest register (offset)
   north  clk          265    +14.2    +19.2    +23.2  u_bus_pipe/stage1_q[221]$_DFF_P_ (+23.2)
   east   clk          155     +1.0     +4.8    +23.3  u_readout/cov_tuser[14]$_DFFE_PP_ (+23.3)
   south  clk          271    -18.4    +28.4    +35.7  u_bus_pipe/stage2_q[141]$_DFF_P_ (+35.7)
   west   clk          597    -22.9     +0.9    +23.7  u_srs_in/beat_data[238]$_DFF_P_ (+23.7)
   macro                                        rclk  bank mean   offset
   u_cov_bank[0].u_bank/u_ram/u_macro          340.8      386.1    -45.2
   u_cov_bank[1].u_bank/u_ram/u_macro          332.1      387.2    -55.1
   u_cov_bank[2].u_bank/u_ram/u_macro          344.7      391.4    -46.7
   u_pwr_bank[0].u_bank/u_ram/u_macro          346.7      392.1    -45.4
   u_pwr_bank[1].u_bank/u_ram/u_macro          352.2      387.6    -35.4
   u_pwr_bank[2].u_bank/u_ram/u_macro          332.0      378.8    -46.8
   u_pwr_bank[3].u_bank/u_ram/u_macro          337.6      383.2    -45.6

Loop slack at SS with OCV (``reports/loops.txt``): macro to R1 +141.8 to
+218.3 ps, R1 to R1 +290.1 to +335.5 ps.

The budgets of the timing models against the flat block
(``views/check/check_views.txt``, slack in ps):

.. code-block:: text

   corner   port                       check   flat OCV      flat     model  model-flat  model-OCV
   slow     s_axis_srs_tuser[0]        setup       49.5     100.0     107.3         7.2       57.8
   slow     s_axis_srs_tuser[0]        hold        91.9     133.0     126.3        -6.6       34.4
   slow     cov_tuser[0]               setup      185.6     197.1     197.5         0.4       12.0
   slow     cov_tuser[0]               hold       204.3     215.4     232.7        17.3       28.5
   fast     s_axis_srs_tuser[0]        hold        51.2      76.5      74.0        -2.6       22.7
   fast     cov_tuser[0]               hold       102.6     108.4     118.6        10.2       16.0

Pictures
--------

.. image:: unit_map_release_1_2.png
   :alt: Unit map of the release build (make unit-map on release-1.2)

``make unit-map`` on the final database of ``release-1.2``.

.. image:: release_1_2.png
   :alt: Final layout of release-1.2 (make image)

``make image IMAGE_DB=build/flow/sca/8_final.odb`` on the same database.

What this run does not show
---------------------------

- The ECO route of changed nets: there were none. ``eco-route-1`` and
  ``eco-route-2`` remain its records, on release 1.1b's databases.
- The bus latency simulation with SS delays (``make bus-sim-sdf``) was not
  run on this build.
- The time of a whole run on the machine of ``release-1.1`` is not known;
  here it was 4 h 55 min, of which the detailed route took 2 h 11 min.

Setup margin probe
------------------

Probe ``vt-13``: the ECO's swap session (``flow/eco_swap.tcl``, 6 threads,
680 s) on the routed database and extraction of ``release-1.2`` with
``ECO_VT_SETUP_MARGIN=13`` in place of 10, after ``signoff run`` had ended.
Nothing else differed.

.. code-block:: text

   eco: 4 endpoints under the 13 ps setup margin for Vt swaps (shortfall 33.0 ps), 18 cells tried in SLVT, 7 kept; 0 endpoints left (shortfall 0.0 ps)
   eco after the swaps: slow    setup   13.6 ps, hold   14.7 ps
   eco after the swaps: typical setup  138.7 ps, hold    7.2 ps
   eco after the swaps: fast    setup  161.6 ps, hold    3.1 ps

One more SLVT cell than the release's swaps gives +13.6 ps at SS on the
ECO's own timing, over release 1.1's +12.6 ps, with hold unchanged and no
cell added or moved. The probe's database went through neither the repair
session, the final stage nor ``signoff run``, and the flow's margin stays
10 ps in release 1.2.
