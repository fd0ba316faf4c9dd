Bench, coverage and mutants
===========================

Run ``function-1``: ``signoff run signoff/sca.toml --only
lock,design,bench,mutants,coverage -j 4`` on commit 21168a9 (RTL as in
c05b95c except the fabric reset flop, which was checked alone with the
bench).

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

The project's checks seen to fail
---------------------------------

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
   * - ``make hold-report`` (``flow/report_hold_buffers.tcl``)
     - the placed database, which has no hold buffers (run ``hold-bad``, on
       the ``release-1.1b`` build)
     - ``build/flow/sca/5_place.odb holds no buffer named hold<N>, so
       repair_timing -hold inserted none``, exit 1
   * - ``make hold-report``
     - a copy of the tree database with the output of hold buffer
       ``hold4275`` disconnected (``hold-bad``)
     - ``report_hold_buffers: FAIL chain hold7868 has no constrained hold
       path``, exit 1. The tree database itself gives ``3685 chains of 3735
       hold buffers traced``, exit 0.
   * - ``flow/compare_wires.py`` (ECO route's wire count)
     - a DEF of the routed example design (run ``eco-route-0``) against a
       copy with one coordinate of net ``_000_`` moved by one unit
     - ``430 kept with equal wiring, 1 wired before and changed`` and
       ``changed _000_`` in the list, where the DEF against itself gives
       ``431 kept with equal wiring, 0 wired before and changed``
   * - ``flow/compare_wires.py``
     - a copy of the DEF cut before its NETS section
     - ``compare_wires: no NETS section or no net in bad_nonets.def``, exit 1
   * - ``flow/image_nets.tcl``
     - a net list read with its escapes dropped (``clknet_2_0_0_u_product/operand_clk``),
       on the routed database of ``eco-route-1``
     - ``image_nets: 0 nets selected for clknet_2_0_0_u_product/operand_clk``,
       exit 1

Frozen RTL
----------

Run ``function-2``: ``signoff run signoff/sca.toml --only
lock,design,bench,coverage,mutants -j 3`` on the RTL frozen at 50fb823.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass in 3.3 s of simulation, with 4.000 cycles per
       vector in ``workload``, ``hopend_burst`` and ``readout_hold``
   * - lines
     - 99.32% (877 of 883)
   * - branches
     - 98.89% (266 of 269)
   * - mutants
     - 27 of 30 (90%), control 20 of 20 (100%)

The three survivors are those of ``function-1``: the inverted clock of the
rank gate's ICG and two terms of the merge's ``cov_seen`` guard.

White-box checks for the survivors
----------------------------------

Run ``function-3``: ``signoff run signoff/sca.toml --only
bench,coverage,mutants -j 4 --out build/tb_mutants/run1`` on 5d8e025 (RTL as
frozen at 50fb823), with ``tb/sca_checks.sv`` and the extra bench below added.

No port-level test can catch the three survivors, which the tool now places
at ``sca_clock_gate.sv:9``, ``sca_merge.sv:169`` and ``sca_merge.sv:167``:

* Mutant 10 inverts the CLK pin of the ICG in ``u_select.u_rank_gate``. The
  gate's enable is high for one cycle per hop end, and hop ends leave the
  group network at least four cycles apart. The push registers therefore read
  the rank stage at the same value whichever edge loaded it.
* Mutant 15 holds ``start`` at 0 in the term that clears ``cov_seen[1]``, and
  mutant 21 holds the port compare of ``cov_seen[25]`` at 1, so that the flag
  is set by the hop-last updates of any port. Both only set flags early or
  keep them set. The flag of a port is set by its hop-last covariance updates
  14 cycles before the selector's push (measured in ``hopend_burst``), and the
  hop interlock keeps the next hop-last vector of that port out until the
  merge has written. ``head_ready`` is the same in every cycle.

The three mutants change only internal state that no output can see, so we
check that state itself. ``tb/sca_checks.sv`` holds two checkers:

.. list-table::
   :header-rows: 1

   * - checker
     - bound to
     - fails when
   * - gated clock edges
     - every ``sca_clock_gate``
     - the gated clock rises while ``clk`` is low or falls while it is high
   * - hold flags
     - ``sca_merge``
     - after a reset cycle, any of the 32 ``cov_seen`` flags differs from
       the bench's own flag at a falling edge of ``clk``, or a merge starts
       before its port's hop-last updates have issued

The bench's flag of port p is set by ``cov_last_valid`` with
``cov_last_port`` = p, cleared when the merge's first read (address 2p) shows
that p's merge has started, and cleared by the core reset.

The bench must not reach inside the design, because it also runs on the
netlists. With the checkers in the bench's own file list all 12 runs passed,
but ``signoff run signoff/sca.toml --only design,bench --out
build/tb_mutants/design1`` refused them::

  fail bench/inside: 2 places where the bench reaches inside the design:
  tb/sca_checks.sv:69 bind sca_clock_gate, tb/sca_checks.sv:74 bind sca_merge

They run instead as an ``[[extra_bench]]`` in ``signoff/sca.toml``, with the
runs ``hopend_burst`` and ``rst_core`` on the case ``merge_sets``. The design
check passes with it (14 of 14 items, ``--only design --out
build/tb_mutants/design3``). Coverage simulates the extra bench on
the RTL and fails when a checker fails. The mutant runs simulate Yosys's
flattened netlist, in which the binds find no module, so the checkers catch
no mutant there and the three survivors stay in the figures.

.. list-table::
   :header-rows: 1

   * - check
     - before (``--out build/tb_mutants/run0``)
     - ``function-3``
   * - bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass, 2.8 s of simulation
   * - extra bench in coverage
     - none
     - 2 of 2 runs pass
   * - lines
     - 99.32% (877 of 883)
     - 99.32% (877 of 883)
   * - branches
     - 98.89% (266 of 269)
     - 98.89% (266 of 269)
   * - mutants, all modules
     - 27 of 30 caught
     - 27 of 30 caught (90%)
   * - mutants, control logic
     - 20 of 20 caught
     - 20 of 20 caught (100%), 1 set aside
   * - time of the mutants check, 4 threads
     - 421 s
     - 557 s

The before column is the same command without the checkers. The extra bench
adds its own build and two runs to every mutant, which costs 136 s in the
mutants check and catches no mutant there.

Each assertion was seen to fail on a copy of the RTL under
``build/tb_mutants/scratch``, built with the bench and the checkers:

.. list-table::
   :header-rows: 1

   * - assertion
     - bad input
     - what it printed
   * - gated clock rises and falls
     - mutant 10, the CLK pin of the rank gate's ICG inverted inside
       ``sca_clock_gate``
     - ``Assertion failed in sca_tb.dut.u_select.u_rank_gate.u_checks: gated
       clock rises while clk is 0`` (``hopend_burst`` and ``rst_core``), and
       ``gated clock falls while clk is 1`` in the same cycle once
       ``+verilator+error+limit+4`` lets the run go on
   * - hold flags
     - mutant 15, port 1
     - ``hold flags 0000003e, expected 0000003c from the hop-last updates and
       the merge starts`` (``hopend_burst``, while ``rst_core`` passes)
   * - hold flags
     - mutant 21, port 25
     - ``hold flags 02000001, expected 00000001`` (``hopend_burst``) and
       ``42000000, expected 40000000`` (``rst_core``)
   * - hold flags, through sign-off
     - a copy of the project with mutant 21, ``signoff run signoff/sca.toml
       --only coverage``
     - ``ERROR coverage 1 of 2 items passed`` with ``run test=hopend_burst of
       sca_tb does not pass: %Error: sca_checks.sv:59: Assertion failed``
   * - merge start
     - ``cov_last_valid`` and ``cov_last_port`` delayed 24 cycles on their way
       to the merge, and ``cov_seen`` dropped from ``head_ready``
     - ``merge of port 0 starts before the covariance updates of its hop-last
       vector have issued``

The three survivors remain, for the reasons above. Not run in this record:
lock and gatesim, which the checkers do not enter.

Frozen RTL on a new machine
---------------------------

Run ``function-5``: ``signoff run signoff/sca.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/sig_rtl`` on 259a7c4
(RTL as frozen at 50fb823), on the machine of ``release-1.1b``, 693 s. It
ended in SIGNOFF PARTIAL with all five checks passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 361 s
   PASS  coverage     3 of 3 items passed, 455 s
   PASS  mutants      2 of 2 items passed, 693 s
   figures: bench_cycles_per_vector=4 bench_burst_cycles_per_vector=4 bench_hold_cycles_per_vector=4

.. list-table::
   :header-rows: 1

   * - figure
     - ``function-5``
   * - RTL simulation of the bench
     - 3.1 s
   * - lines, branches
     - 99.32%, 98.88%
   * - mutants, all modules and control logic
     - 90.0% (the three survivors above), 100.0%

The figures equal those of ``function-2`` and ``function-3``.
