Release 1.4: release 1.3's layout with ECO 1
============================================

Release 1.4 is release 1.3's routed layout with one functional ECO: each of
the seven register files gets a clock gate on ``rclk`` under its read enable
and one on ``wclk`` under its write enable (specification, Accumulator bank,
Register-file clock gates). The frozen RTL is unchanged; ``eco/rtl.patch``
is applied to a copy, which is synthesized for ``files.synth`` of the level
``sca_eco1``. The ECO stage and its development runs are in
``runs/eco-1.rst``.

**Release 1.4 is not signed off.** No run ended in SIGNOFF PASS for
``sca_eco1``. The best ECO layout, ``eco1-dev-6`` on main's flow (f812881),
fails DRC on spacing between the wires that the ECO routed and the wires
that it held, and the slew limit at 25 clock-gate SE pins (0.37 ns at SS
against 0.32), and its routing check did not finish. Power on the workload
at TT is 77.9 mW against the goal of 82.0 mW.

Runs
----

``release-1.4`` is one ``make signoff NUM_CORES=14`` from a fresh clone of
76ede29 with ``build/`` absent, started once and never restarted, on 15
cores (AMD EPYC). It rebuilds release 1.3 and then runs ECO 1 with the
stage as it stood at that commit. Three earlier starts of the same command
were stopped in placement or the clock tree, each to take in a change before
the ECO part began:

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - stopped in
     - change taken in
   * - ``release-1.4a``
     - 1227bcd
     - clock tree, after 15 minutes
     - the held route of the changed nets (f5fdc55)
   * - ``release-1.4b``
     - f5fdc55
     - placement
     - the timing models over the input transition (96cdb5a)
   * - ``release-1.4c``
     - 96cdb5a
     - clock tree
     - the gates in the wrapper's module (76ede29)

Three faults of the ECO were found after 76ede29 on the ECO runs made
beside ``release-1.4`` on release 1.3's final database (``eco1-dev-4`` to
``eco1-dev-6``). Two are fixed on main (d8d0b1b, 007d7fb, f812881), in part,
and ``release-1.4`` runs the ECO with all three.

.. list-table::
   :header-rows: 1

   * - fault
     - seen on
     - fix
   * - a held wire lies on a new gate's pin or obstruction, and the router
       checks no held shape against the cells (LVS short of ``net2872``
       into the read gate of ``u_cov_bank[0]``)
     - ``eco1-dev-4``, ``eco1-dev-5``
     - every routed net with a shape within 0.1 um of a changed cell's pins
       or obstructions is routed again with the changed nets (d8d0b1b for
       M1 and V1, 007d7fb for every layer of the cell)
   * - repair split a test-enable net with an HB3xp67 delay cell, whose
       output reached 1.04 ns of slew at SS at 24 clock-gate SE pins
     - ``eco1-dev-5``
     - the delay cells are barred from ``repair_design`` (f812881); on
       ``eco1-dev-6`` the split takes a BUFx2, which still reaches 0.37 ns
       at SS behind 46 fF of wire, and the flow's own sessions see no
       violation there
   * - the router does not hold the new wires to the corner-spacing and
       end-of-line rules against the held wires
     - ``eco1-dev-5``: 112 violations in sign-off's routing check, 35 DRC
       markers in M2 to M5
     - not fixed

Run release-1.4
---------------

Stage times (``build/flow/sca/times.txt``, 14 threads; from the ECO on the
machine also ran the ECO runs and sign-offs of ``eco1-dev-5`` and
``eco1-dev-6``, and the run was set to a lower priority):

.. code-block:: text

   synth 147 s, floorplan 6, pdn 6, scan 36, place 319, cts 372, groute 642, route 3,988,
   eco swap 497, repair 199, route none, last round 322 / 216 / none, final 263, gds 14
   macro-clock 86 + 93
   eco1 gates 368, gates route 350 (held), extract 44, swap 833, repair 298,
   repair route 228 (held), final 192, gds 13

``signoff run`` for both levels (in the clone, so ``lock`` has nothing to
compare):

.. code-block:: text

   SIGNOFF FAIL sca_eco1 (not signed off): 24 passed; failed: routing, drc, lvs, electrical, record
           lvs: 3 shorts: clknet_leaf_2_clk to net2872 to the inside of u_cov_bank[0].u_bank/u_ram/u_read_gate,
                the inside of u_pwr_bank[1].u_bank/u_ram/u_write_gate to u_product/_08163_, ...
           electrical: slew/func/SS: 30 pins over; worst u_select/g_group_layer[4].u_gate/u_icg/SE 0.9205 ns
           drc: M2.S.6 3, M3.S.6 7 markers; routing: Corner_Spacing/M2 15, Corner_Spacing/M3 21, ...
   figures: power_mw=77.952 setup_slack_ns=0.007338 hold_slack_ns=0.003149 cell_area_um2=12962
   SIGNOFF PASS sca: 28 passed
   figures: power_mw=104.24 setup_slack_ns=0.011168 hold_slack_ns=0.004747 cell_area_um2=12946

``sca`` signs off on the rebuild. Its ECO shows the three faults of the
table above; on its own placement of release 1.3 the ECO also took setup
at SS to +7.3 ps, under the +10.0 ps that release 1.4 must hold.

The project's checks on its ECO database, as far as the run had come when
this record was written (4 h 10 min after the start):

.. list-table::
   :header-rows: 1

   * - check
     - result on ``release-1.4``'s ECO database
   * - ``make reset-sim`` on the patched RTL
     - 8 passed, 0 failed
   * - ``make scan-sim`` on the ECO's netlist
     - 8 passed, 0 failed (every chain)
   * - ``make bus-sim``
     - bus latency 2: PASS, 9,999 cycles of 265 bits
   * - ``make bus-sim-sdf``
     - bus latency 2: PASS, 503 cycles of 265 bits
   * - ``make loops``
     - macro to R1 +77.8 ps at the least (``u_cov_bank[2]``), R1 to R1
       +218.8 ps
   * - ``make macro-clock``
     - lead 11.0 to 42.4 ps at SS and 5.6 to 27.9 ps at FF; macro inputs
       hold by +3.1 ps at FF
   * - ``make design-report``
     - SLVT 2,749 of 88,837 standard cells (3.09%)
   * - ``make hold-report``, ``make power-breakdown``
     - ran; not read for this record
   * - ``make views`` and ``make views-check`` for both levels
     - still running when the work was stopped; not reported

Sign-off on ``eco1-dev-6``
--------------------------

``eco1-dev-6`` is the gate stage of 76ede29 (its taps and gates are those
of ``eco1-dev-4``) with the held route of 007d7fb, then ``make eco1-gds``
with the repair of f812881, on release 1.3's final database.
``signoff run signoff/sca_eco1.toml --record`` on it (8 jobs, 19 minutes,
beside ``release-1.4``'s sign-off of ``sca``):

.. code-block:: text

   PASS  lock, size, structure, design, bench, coverage, equiv, frozen, crossings, lvs, grid,
         placement, macros, parasitics, slack, corners, power, rtl, gatesim, ir, mutants,
         exceptions, constrained, clocks, sdc, goals (26 passed)
   FAIL  electrical   17 of 19 items passed, 468 s
           fail slew/func/SS: 25 pins over; worst u_select/g_group_layer[4].u_gate/u_icg/SE 0.37 ns (at most 0.32)
   FAIL  drc          3 of 7 items passed, 830 s
           fail rule/M3.S.6: 17 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   ERROR routing      5 of 6 items passed, 1029 s
           error rules: openroad exited with -9 ...
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sca_eco1 (not signed off): 26 passed; failed: routing, drc, electrical

The routing check was killed (signal 9) while the machine ran two sign-offs
at once; on ``eco1-dev-5`` the same check read 112 violations. The frozen
check's figures: 101 cells added, 7 removed (the macro clock buffers, the
only exceptions), 117 resized, 0 moved, 392 nets rerouted. The 16 figures
of ``sca_eco1`` in ``runs/signoff.csv`` are those of ``eco1-dev-6``, a
layout that does not sign off; they are the first for the level.

Sign-off on ``eco1-dev-5``
--------------------------

``eco1-dev-5`` is the gate stage of 76ede29 with the held route of d8d0b1b,
then ``make eco1-gds`` (swap, repair, route, fill, GDS), run on release
1.3's final database. ``signoff run signoff/sca_eco1.toml`` on it (8 jobs,
23 minutes):

.. code-block:: text

   PASS  lock, size, structure, design, placement, frozen, equiv, grid, coverage, macros,
         crossings, power, parasitics, slack, corners, bench, ir, rtl, gatesim, mutants,
         clocks, constrained, sdc, goals (25 passed)
   FAIL  lvs          6 of 7 items passed, 363 s
           fail shorts: 1 shorts: net2872 to the inside of u_cov_bank[0].u_bank/u_ram/u_read_gate
   FAIL  electrical   13 of 19 items passed, 540 s
           fail slew/func/SS: 31 pins over; worst u_select/g_group_layer[4].u_gate/u_icg/SE 1.037 ns (at most 0.32)
   FAIL  drc          3 of 7 items passed, 1102 s
           fail rule/M3.S.6: 17 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  routing      5 of 14 items passed, 1360 s
           fail rules/Corner_Spacing/M3: 41 ...: clknet_2_2_0_clk_regs and u_dft_col/_04896_ at 29.439 135.978 um ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sca_eco1: run once with --record, and commit it
   SIGNOFF FAIL sca_eco1 (not signed off): 25 passed; failed: routing, drc, lvs, electrical, record

The frozen check's figures: 99 cells added (the 14 gates and 85 cells of the
repair session), 7 removed (the macro clock buffers, the only exceptions),
118 resized (Vt swaps), 0 moved, 388 nets rerouted.

Figures
-------

Release 1.3 from its sign-off (``signoff-7``) and ``make macro-clock`` on
its final database. ECO 1 from the sign-off of ``eco1-dev-6`` and ``make
macro-clock`` and ``make loops`` on its final database.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-1.3``
     - ECO 1 (``eco1-dev-6``)
   * - power on the workload at TT
     - 104.20 mW
     - 77.87 mW
   * - of it the register files (Liberty and the stated 2 mW each)
     - 61.39 mW
     - 35.10 mW
   * - clock tree, sequential, combinational, leakage
     - 9.19, 14.49, 19.13, 1.05 mW
     - 9.13, 14.49, 19.15, 1.05 mW
   * - IR drop (worst rail)
     - 2.72%
     - 1.68%
   * - setup at SS
     - +10.24 ps
     - +10.24 ps
   * - hold at FF, TT, SS
     - +3.25, +11.24, +14.64 ps
     - +2.20, +8.29, +10.22 ps
   * - port registers (worst offset from the mean)
     - 37.5 ps
     - 39.9 ps (limit 40.69)
   * - register clock-pin slew at TT
     - 51.2 ps
     - 51.8 ps
   * - placed cells, cell area
     - 88,675, 12,943 um2
     - 88,769, 12,955 um2
   * - cells added by the ECO (gates and repair)
     - none
     - 101 (on ``eco1-dev-4``: 69 of the repair's cells were hold buffers,
       all on register-file inputs)
   * - wire
     - 656,433 um
     - 657,706 um
   * - macro clock lead at SS (14 pins)
     - 36.7 to 54.6 ps
     - 12.6 to 41.8 ps
   * - macro clock lead at FF
     - 24.4 to 38.8 ps
     - 2.8 to 29.2 ps
   * - slew at the macro clock pins at SS
     - 137 to 174 ps
     - 78 to 142 ps (characterised 9 to 227 ps)
   * - worst hold at the macro inputs at FF
     - +4.6 ps
     - +2.2 ps after the repair's hold buffers
   * - loop slack at SS with OCV (macro to R1, least)
     - +98.9 ps
     - +76.9 ps (``u_pwr_bank[1]``)

The saving is 26.3 mW, all in the register files, as planned. The lower
macro clock lead comes from the tap choice on the placement estimate
(``runs/eco-1.rst``). The repair's hold buffers on the macro inputs make up
for it, and the loop slack falls with the lead but stays positive. Hold at
FF is +2.20 ps in sign-off, under the flow's 3 ps margin, where the flow's
own sessions read +3.0 ps, and the port registers reach 39.9 ps of the
specification's 40.69.

Hand-off views of ``eco1-dev-6`` (``make views`` and ``make views-check``
with ``FINAL`` on its final database, 4 threads): 10 passed, 0 failed, with
the tolerances unchanged. Model minus flat slack at the budget ports, ps:

.. code-block:: text

   slow     s_axis_srs_tuser[1]  setup 0.2  hold 0.3    cov_tdata[7]  setup 0.2  hold -0.2
   typical  s_axis_srs_tuser[1]  setup 0.1  hold 0.2    cov_tdata[7]  setup 0.2  hold -0.2
   fast     s_axis_srs_tuser[1]  setup 0.0  hold 0.1    cov_tdata[7]  setup 0.2  hold -0.2

These views come from a layout that does not sign off, so they are not
release 1.4's hand-off views.

Power by class (``make power-breakdown``, TT, sustained workload), release
1.3 from ``runs/release-1.3.rst`` and ECO 1 on the final database and
sign-off folder of ``eco1-dev-5`` (77.87 mW, as ``eco1-dev-6``):

.. list-table::
   :header-rows: 1

   * - class
     - ``release-1.3`` cells
     - ECO 1 cells
     - ``release-1.3`` mW
     - ECO 1 mW
   * - register-file macros (Liberty)
     - 7
     - 7
     - 47.39
     - 21.10
   * - macro figure stated in the configuration
     -
     -
     - 14.00
     - 14.00
   * - clock tree buffers
     - 2,341
     - 2,334
     - 9.06
     - 8.86
   * - clock gates
     - 128
     - 142
     - 0.13
     - 0.27
   * - flops
     - 13,741
     - 13,741
     - 14.49
     - 14.49
   * - inverters on flop outputs
     - 7,707
     - 7,634
     - 2.19
     - 2.16
   * - hold buffers
     - 1,719
     - 1,800
     - 0.38
     - 0.39
   * - other buffers
     - 3,924
     - 3,928
     - 3.46
     - 3.46
   * - combinational logic
     - 58,579
     - 58,652
     - 13.11
     - 13.14
   * - total
     -
     -
     - 104.20
     - 77.87

The register files fall from 47.39 to 21.10 mW by Liberty, 26.3 mW, the
estimate of the plan; their clock pins now switch only in the cycles that
read or write. The clock gates' class gains the 14 new gates and 0.14 mW,
and the clock tree class loses 7 cells, the removed macro clock buffers,
and 0.20 mW. The hold buffers' class gains 81 cells. Why the inverters on
flop outputs read 73 fewer and the combinational logic 73 more was not
traced.

Not run
-------

- ``make signoff`` on main after 76ede29: its ECO part was not run in one
  start. The ECO runs on main's flow are by hand on release 1.3's final
  database (the gate stage, then ``make eco1-gds`` in a build folder that
  links release 1.3's results).
- The project's checks and views on an ECO database, other than ``make
  loops``, ``make macro-clock`` and ``make power-breakdown``, come from
  ``release-1.4`` below, on its own ECO database with the faults above.

Layout
------

.. image:: eco1_dev_6.png
   :alt: Final layout of eco1-dev-6, release 1.3 with ECO 1

``make image`` on the final database of ``eco1-dev-6``, and the unit map of
the README from the same database (``make unit-map``). ECO 1 moved no cell
of release 1.3, so the pictures match release 1.3's but for the 14 gates,
the repair's cells and the nets that the ECO routed.
