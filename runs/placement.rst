Placement at 813.8 ps
=====================

Runs ``placement-1`` and ``placement-2`` take the K = 3 RTL through synthesis,
floorplan, power grid, scan insertion and placement (``make place``, four
threads). Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the macro's
typical-only view, ideal clocks and placement parasitics, so the bank figures
are estimates.

placement-1
-----------

.. code-block:: text

   worst slack max -340.4
   tns max -775.8
   Startpoint: s_ahb_hresetn (input port clocked by hclk)
   Endpoint: u_regs/u_ahb_reset_sync/meta_q$_DFF_P_
   u_merge/forget_shift2$_DFF_P_ -> u_merge/forgotten[336]$_DFF_P_   -46.7

Two causes:

* The fabric reset went from its pin straight into the ``clk`` synchronizer,
  so the crossing bound of 813.8 ps also counted the 1.1 ns AHB input budget.
  No placement can meet that. The RTL now crosses from an ``hclk`` flop
  (commit c05b95c).
* ``forget_shift2`` selects the shift of every forgetting lane (1,534 loads).
  Synthesis had built it as a chain of 170 buffers, 13 levels deep, and the
  worst path passed 11 of them. Placement now removes the synthesis buffers
  before global placement and ``repair_design`` rebuilds every net under a
  maximum fanout of 24 set in the SDC. The net is now 80 buffers in 6 levels.

A repair margin of 10 ps was added after the worst endpoint lost 0.2 ps in
legalization in an intermediate placement run. That run has no name or
record of its own, and the figure comes from this record only.

placement-2
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - placement-1
     - placement-2
   * - placed cells
     - 88,698
     - 83,995
   * - SLVT share
     - 20.0%
     - 16.3%
   * - utilization (cells, taps, macros)
     - 51.1%
     - 52.9%
   * - die (um)
     - 143.856 x 201.420
     - 138.888 x 194.400
   * - WNS / TNS (ps)
     - -340.4 / -775.8
     - +6.3 / 0.0

Worst slack of each bank's loop in placement-2, in ps, with the SLVT cells on
the path in brackets (the specification's Timing budgets allow about 490 ps of
library delay from the macro and 640 ps from R1):

.. list-table::
   :header-rows: 1

   * - bank
     - macro read data to R1
     - R1 to R1
   * - ``u_pwr_bank[0]``
     - +116.9 (6)
     - +277.3 (7)
   * - ``u_pwr_bank[1]``
     - +140.6 (4)
     - +291.0 (4)
   * - ``u_pwr_bank[2]``
     - +141.4 (5)
     - +290.8 (5)
   * - ``u_pwr_bank[3]``
     - +144.1 (4)
     - +313.3 (6)
   * - ``u_cov_bank[0]``
     - +152.8 (5)
     - +320.7 (5)
   * - ``u_cov_bank[1]``
     - +163.8 (5)
     - +313.8 (8)
   * - ``u_cov_bank[2]``
     - +166.4 (5)
     - +334.0 (8)

Other groups: merge +8.5 ps (``read_pointer`` to ``head_port``), SRS input
+11.5, ``s_axis_srs_tready`` +208.3, covariance port in and out +160.5 and
+185.8, AHB-Lite +78.5, bus in +134.5, bus stage 1 to stage 2 +634.7, bus out
+244.7. The worst endpoints are the row DFT's first stage from
``u_srs_in/beat_data`` (+6.3 ps) and the power unit from
``u_dft_col/group_power`` (+6.4 ps).

``make check`` passes (no unconstrained endpoint apart from the two ``rst_n``
first stages, which ``set_max_delay`` bounds, no unmatched constraint, legal
placement, every supply pin connected, floorplan and scan rules met:
utilization 52.9%, west region 38.0%, channel 26.0%, east region 24.1 um,
chains of 1958, 6 x 1959 and 34 flops). ``signoff run --early`` on the placed
database passes lock, placement, exceptions, constrained and sdc.

.. image:: place_k3.png

.. image:: place_k3_density.png

Open: only the worst 5% of the violating endpoints are repaired, and several
groups keep only 6 to 12 ps before the clock tree. Hold, the clock tree and
routing were not run. A placement of the same commit in a clean clone placed
84,084 cells at +6.8 ps, so the flow does not repeat exactly across
checkouts. That clone run has no name or row of its own in
``runs/runs.rst``, and its figures come from this record only.
``runs/closure-1.rst`` (Repeatability) traces the difference to synthesis.
