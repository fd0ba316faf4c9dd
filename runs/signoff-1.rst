First sign-off run on a routed layout
=====================================

Run ``signoff-1`` judged the routed layout of ``route-6`` (RTL frozen at
50fb823, floorplan of 5e6769e, ``build/flow/sca/8_final.*``) in both modes
at SS, TT and FF. The checks first ran in two invocations on the same files:

.. code-block:: text

   signoff run signoff/sca.toml --only lock,design,bench,coverage,mutants -j 4   (function-4)
   signoff run signoff/sca.toml --only gatesim,size,equiv,rtl,structure,crossings,frozen,
     placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,
     electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record -j 12

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants
     - pass (bench 16 of 16 items, lines 99.3%, branches 98.9%, mutants 27 of 30 and
       20 of 20)
   * - size, structure, crossings, equiv, rtl, gatesim
     - pass (gate-level bench 24 of 24 on the synthesized and routed netlists)
   * - placement, macros, grid, routing
     - pass
   * - drc, lvs
     - pass
   * - power, parasitics, corners
     - pass
   * - antenna, frozen, rebuilt
     - N/A (no antenna rules in the kit, nothing frozen, no rebuilt view)
   * - slack
     - fail: setup at SS -55.1 ps, hold at TT -3.2 ps and at FF -6.8 ps, in both modes
   * - electrical
     - fail: slew on 72 bus register inputs at SS (worst 429 ps against 320 ps), fanout
       25 against 24 on one clock buffer
   * - ir
     - fail: 3.11% on VDD and 3.20% on VSS against 3%

The tool's own lines for the misses:

.. code-block:: text

   FAIL  electrical   9 of 19 items passed, 523 s
     fail slew/func/SS: 72 pins over; worst u_bus_pipe/stage1_q[120]$_DFF_P_/D 0.4291 ns (at most 0.32)
     fail fanout/func/SS: 1 pins over; worst clkbuf_4_5_0_u_merge/output_clk/Y 25 (at most 24)
   FAIL  slack        31 of 36 items passed, 529 s
     fail setup/func/SS: -0.055088 ns (at least 0), u_srs_in/beat_data[116]$_DFF_P_/QN to
       u_dft_row/gen_twiddle[3].pair_q[49]$_DFF_P_/D; 56 of 28138 endpoints miss, by 0.7565 ns in all
     fail hold/func/TT: -0.003164 ns (at least 0), ... 2 of 28133 endpoints miss
     fail hold/func/FF: -0.006837 ns (at least 0), u_dft_col/group_product[143]$_SDFF_PN0_/QN to
       u_product/beams[527]$_DFF_P_/D; 69 of 28133 endpoints miss, by 0.1594 ns in all
   FAIL  ir           0 of 2 items passed, 1136 s
     fail drop/VDD: 3.1131 % (at most 3), 21.8 mV at u_pwr_bank[1].u_bank/u_ram/u_macro (57.154, 110.976)
     fail drop/VSS: 3.202 % (at most 3), 22.4 mV at u_pwr_bank[1].u_bank/u_ram/u_macro (57.154, 110.976)

The setup and hold figures equal those of the flow's own final report
(``8_final.txt``) to the tenth of a picosecond. Each miss has a row in
``signoff/pending``.

In that split run ``goals`` could not find the bench's figure and
``record`` had no row to compare, so ``signoff-2`` then ran every check in
one invocation on the same files, after ``signoff/pending`` was written, and
recorded its figures in ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/sca.toml -j 14 --record

   OPEN  electrical   9 of 19 items passed, 502 s
   OPEN  slack        31 of 36 items passed, 508 s
   OPEN  ir           0 of 2 items passed, 901 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_vector=4 ... synth_cells=86879 die_area_um2=26920
     cell_area_um2=13310 wire_length_um=6.5735e+05 power_mw=108.21 period_ns=0.8138
     setup_slack_ns=-0.055088 hold_slack_ns=-0.006837
   SIGNOFF OPEN sca (not signed off): 25 passed; open: ir, slack, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed with the same items as in the split run. The whole
run took 27 minutes.

Diagnosis
---------

- Setup: the worst path starts at an x1 scan flop whose QN drives 25.6 fF of
  routed wire (331 ps slew). Global route estimated these nets lighter, and
  the layout has no repair on extracted parasitics yet.
- Hold: repair at global route reached +5.0 ps on its estimate, and the
  detailed placement and incremental global route after it took that back
  (-10.3 ps at global route, -6.8 ps routed).
- Slew: the bus inputs of ``u_bus_pipe`` reach the stage 1 registers over
  long routed wires with no buffer after routing.
- IR drop: the worst point is the power bank 1 macro in the power column,
  where the grid feeds the macro through few vias.

A post-route ECO stage on extracted parasitics would take the first three.
Its first trial is described in ``runs/layout-4.rst``.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make loops``
     - every loop slack positive at SS (macro to R1 +101.5 to +202.0 ps, R1 to R1 +266.5 to +343.4 ps)
   * - ``make design-report``
     - SLVT 13.82% of 93,689 cells; port registers -27.3 to +38.2 ps at SS and
       -17.3 to +33.5 ps at FF; macro clock lead 30.9 to 67.1 ps at SS, 24.3 to 47.4 ps at FF
   * - ``make bus-sim``
     - latency 2 passes, 9,999 cycles of 265 bits
   * - ``make scan-sim SCAN_DATABASE=8_final``
     - 8 passed, 0 failed
   * - ``make reset-sim``
     - 8 passed, 0 failed
