Where the power and the cells go
================================

The breakdown of cells, area and power by class on the final database of
release 1.2's commit, which every lever of release 1.3 is judged against.

Runs
----

- ``rebuild-1.2``: ``make final NUM_CORES=14`` in a fresh clone of a8c8ba5,
  build folder empty, on this machine (15 cores, AMD EPYC; release 1.2 was
  built on a 15-core Xeon). The stages through global route repeated
  release 1.2's figures (3,733 and 611 hold buffers, setup +10.2 ps after
  repair at global route), but the detailed route did not: 656,111 um
  against 656,354, in 3,356 s against 7,834 s. The ECO then added one hold
  buffer at FF (``eco: 1 endpoints under the 3 ps hold margin (shortfall
  4.8 ps)``), and its route stopped once on a pin without access point
  (``u_merge/g_slot[1].low_seed[10]$_SDFF_PP0_/SE``, 514 s) and routed 3
  nets on its second attempt (900 s), with 89,797 nets kept with equal
  wiring. So this is a rebuild of release 1.2, not its database; its
  figures are close (95,131 cells against 95,137, 105.11 mW against
  105.13 mW), and the tables below are this rebuild's.
- ``power-rebuild-1.2``: ``signoff run signoff/sca.toml --only power -D
  flow=build/flow`` on that database (PASS, 271 s, ``power_mw=105.11``),
  which writes each instance's power on the workload at TT to
  ``power/instances.tsv``.
- ``flow/report_classes.tcl`` (``make classes``) gives every instance its
  class, and ``flow/power_breakdown.py`` (``make power-breakdown``) joins
  the two and prints the tables. The classes are defined in the script:
  the clock network is traced from the clock ports through buffers,
  inverters and gates; an inverter on a flop output is one whose input is
  a flop's QN; hold buffers are those named so by hold repair.

By class
--------

The macros' row is the register file's Liberty figure; the row under it is
the 2.0 mW for each macro that the configuration states ([power]
macro_mw), which sign-off adds to the total and no instance carries. The
flops' row holds the internal power of their clock pins, which the
per-instance table does not split from the rest of the flop; it is not
counted with the clock network here.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - share
   * - register-file macros
     - 7
     - 1,638.6
     - 46.42
     - 0.07
     - 0.902
     - 47.39
     - 45.1%
   * - clock tree buffers
     - 2,341
     - 543.2
     - 5.11
     - 3.89
     - 0.018
     - 9.02
     - 8.6%
   * - clock gates
     - 128
     - 33.6
     - 0.10
     - 0.03
     - 0.000
     - 0.13
     - 0.1%
   * - flops
     - 13,741
     - 5,010.0
     - 11.85
     - 2.71
     - 0.040
     - 14.60
     - 13.9%
   * - inverters on flop outputs
     - 7,713
     - 342.5
     - 0.22
     - 2.00
     - 0.003
     - 2.22
     - 2.1%
   * - hold buffers
     - 4,345
     - 443.5
     - 0.26
     - 0.25
     - 0.001
     - 0.50
     - 0.5%
   * - other buffers
     - 3,941
     - 372.0
     - 1.04
     - 2.44
     - 0.011
     - 3.49
     - 3.3%
   * - combinational logic
     - 58,574
     - 6,445.6
     - 7.27
     - 6.33
     - 0.173
     - 13.77
     - 13.1%
   * - tie cells
     - 536
     - 23.4
     - 0.00
     - 0.00
     - 0.000
     - 0.00
     - 0.0%
   * - tap cells
     - 3,805
     - 111.0
     - 0.00
     - 0.00
     - 0.000
     - 0.00
     - 0.0%
   * - fillers
     - 379,291
     - 10,595.9
     - 0.00
     - 0.00
     - 0.000
     - 0.00
     - 0.0%
   * - macro figure stated in the configuration
     - 
     - 
     - 
     - 
     - 
     - 14.00
     - 13.3%
   * - total
     - 474,422
     - 25,559.2
     - 72.26
     - 17.70
     - 1.149
     - 105.11
     - 100.0%

By threshold flavor
-------------------

Standard cells only; macros, taps and fillers left out. Leakage at TT is
1.1 mW of 105.1.

.. list-table::
   :header-rows: 1

   * - flavor (standard cells, taps and fillers left out)
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
   * - LVT
     - 78,238
     - 22.86
     - 15.05
     - 0.099
   * - SLVT
     - 13,081
     - 2.99
     - 2.58
     - 0.148


What it shows
-------------

- The seven register-file macros take 47.4 mW by Liberty, and 46.3 mW of
  it is the energy of their two clock pins (1.345 pJ for each rising and
  each falling edge of ``rclk`` and ``wclk``, 6.61 mW a macro at
  1228.8 MHz), since both clocks run every cycle whether or not the macro
  is read or written. In the workload, ``ren_in`` is high 52% of the time
  in the covariance banks and 31% in the power banks, and ``wen_in`` 52%
  and 42% (activity of ``power-rebuild-1.2``). A clock gate on each of the
  two clocks, enabled by the macro's own enable, would save an estimated
  26 mW (9.5 in the covariance banks, 16.8 in the power banks), a quarter
  of the block. The gate belongs in the register-file wrapper
  (``rtl/sca_ram_64x64.sv``), where the specification puts clock gates,
  and the RTL is frozen for this release, so it is not taken here. The
  estimate rests on the register file's abstract Liberty view.
- The clock network (tree buffers and gates) takes 9.2 mW, and the flops
  14.6 mW, most of it internal power at their clock pins. Of the 2,341
  clock buffers (543 um2), 1,453 form the trees (574 BUFx24, 582 BUFx8,
  297 BUFx12; 8.0 mW), 30 are BUFx24 delay buffers that balance the trees
  (0.57 mW), 31 are the macro and port-register clock buffers, and 827
  are the tree builder's dummy loads (105 um2, 0.43 mW of their own, plus
  the switching of their input capacitance on the nets that drive them).
- The 7,713 inverters on flop outputs take 2.2 mW and 343 um2, the 4,345
  hold buffers 0.5 mW and 444 um2. Together they are 12,058 of the 95,131
  cells (13%) but 2.6% of the power. Removing them brings the cell count
  and the area down, and the power by little.
- Leakage is 1.1% of the power at TT, so Vt choice moves power little;
  the SLVT cells (14.3% of the standard cells) take 0.15 mW of leakage.
