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

Not run: gate-level simulation of the final netlist (there is none yet), the
scan shift simulation and the four-state reset simulation.
