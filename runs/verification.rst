Bench, coverage and mutants
===========================

Run ``function-1``: ``signoff run signoff/sca.toml --only
lock,design,bench,mutants,coverage -j 4`` on commit 21168a9 (RTL as in
c05b95c except the fabric reset flop, which was bench-checked alone).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass, 3.5 s of simulation
   * - ``cycles_per_vector`` (workload)
     - 4.000
   * - ``burst_cycles_per_vector`` (all ports end hops in one round, readouts always waiting)
     - 4.000
   * - lines
     - 99.3% (871 of 877)
   * - branches
     - 98.9% (266 of 269)
   * - mutants, all modules
     - 27 of 30 caught
   * - mutants, control logic
     - 20 of 20 caught

The three survivors:

* ``rtl/sca_clock_gate.sv:9``, the clock of ``u_select.u_rank_gate``
  inverted. The rank stage then captures half a cycle early, and the merge is
  pushed before the frame decision in either case, so nothing changes at the
  ports in a zero-delay simulation.
* ``rtl/sca_merge.sv:161`` and ``:163``, the flag that holds a merge until its
  port's covariance updates have issued. The selector pushes a merge 14
  cycles after the last of those updates, so the flag never holds a merge and
  no port-level test can show it stuck. It stays as a guard on the latency
  relation.

No better test was found for these. The uncovered lines are the readout's
reset path from an abandoned result (``sca_readout.sv:92``) and two register
branches reached only when both resets meet (``sca_regs.sv:112``, ``:131``).

Not run in this record: gate-level simulation of the final netlist (there is
none yet). The four-state reset simulation (``make reset-sim``: 8 passed, 0
failed) and the scan shift simulation (``make scan-sim``: 8 of 8 chains on a
placed netlist) run in CI.

Own checks seen to fail
-----------------------

Each check that the project writes was run once on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``make reset-sim``
     - reset of ``cov_tvalid`` removed in a copy of ``sca_readout.sv``
     - ``FAIL cov_tvalid unknown in 300 of 300 cycles after reset, first in
       cycle 0 as x`` and ``7 passed, 1 failed``
   * - ``make scan-sim``
     - scan-in nets of two flops 800 places apart on chain 2 swapped in a
       copy of the netlist
     - ``chain 2 clk length 1959: FAIL, 972 of 1975 bits wrong, first at
       shift 1959``
   * - ``flow/check_placed.tcl``
     - a copy of the functional SDC without the ``rst_n`` bound
     - ``.../meta_q$_DFF_P_/D is unconstrained`` for both ``rst_n`` first
       stages, ``check func: 2 problems``
   * - ``flow/check_floorplan.tcl``
     - a DEF of a placed database with ``u_cov_bank[2]`` flipped from N to FN
     - ``u_cov_bank\[2\].u_bank/u_ram/u_macro is MY, R0 expected``
   * - bench ``hopend_burst``
     - the readout RTL before commit 2da2703
     - readout-starvation record
   * - bench ``proto``
     - ``sca_srs_in.sv`` taking the hop start from the port's open hop only,
       so that a mid-hop hop_first is ignored
     - ``readout 3 of port 3 matches none of its 1 admissible snapshots``
       (cycle 6354)
   * - ``flow/check_floorplan.tcl``, frozen outline
     - the placed database of ``placement-2`` (die 138.888 x 194.400 um)
     - ``die is 138.888 x 194.400 um, the frozen outline is 138.672 x 194.130
       um``
   * - ``make loops`` (``flow/report_loops.tcl``)
     - a copy of the tree database with 14 buffers in front of an R1 input
       of power bank 1
     - ``FAIL u_pwr_bank[1].u_bank loop slack -17.6 ps is negative``
   * - ``make loops``
     - an SDC copy with a false path to the R1 registers of covariance bank 2
     - ``FAIL u_cov_bank[2].u_bank has no macro to R1 path``
   * - ``make loops``, ``make design-report``
     - a SPEF path that does not exist
     - ``parasitics file ... is missing``
   * - ``make design-report``
     - the SLVT limit lowered to 10% for the test
     - ``FAIL SLVT share 15.48% of cells is above 10.0%``
   * - ``make design-report``
     - 4 buffers in front of the clock pin of ``u_bus_pipe/stage1_q[5]``
     - ``FAIL north port register u_bus_pipe/stage1_q[5]$_DFF_P_ is +82.9 ps
       from the clk mean``
   * - ``make bus-sim``
     - the expected latency set to 1 and to 3 cycles (``+latency``)
     - ``bus latency 1: FAIL, 10000 cycles of 265 bits checked, 10000
       mismatched`` and the same for 3, exit 1

Frozen RTL
----------

Run ``function-2``: ``signoff run signoff/sca.toml --only
lock,design,bench,coverage,mutants -j 3`` on the RTL frozen at 50fb823.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass, 3.3 s of simulation; 4.000 cycles per vector in
       ``workload``, ``hopend_burst`` and ``readout_hold``
   * - lines
     - 99.32% (877 of 883)
   * - branches
     - 98.89% (266 of 269)
   * - mutants
     - 27 of 30 (90%), control 20 of 20 (100%)

The three survivors are those of ``function-1``: the inverted clock of the
rank gate's ICG and two terms of the merge's ``cov_seen`` guard.
