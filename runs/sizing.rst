Sizing run: TRACKED_BEAMS 3 and 4
=================================

The sizing rule of the specification sets ``TRACKED_BEAMS`` to the value whose
placed-cell count comes nearest 50,000. We synthesized and placed both values
with the same RTL, synthesis settings and placement script
(``make place BUILD=build/flow_k4 VERILOG_TOP_PARAMS="TRACKED_BEAMS 4"`` and
the default build at 3). Timing was not judged in these runs.

.. list-table::
   :header-rows: 1

   * - K
     - macros
     - synthesized cells
     - placed cells
     - die (um)
     - distance from 50,000
   * - 4
     - 9
     - 109,510
     - 112,195
     - 160.7 x 224.9
     - 62,195
   * - 3
     - 7
     - 87,029
     - 88,698
     - 143.9 x 201.4
     - 38,698

Both counts lie far above the specification's estimate of about 50,000 placed
cells, so the rule picks K = 3.
The counts come from ``place: 112195 cells, SLVT 19.6%`` in the K = 4
placement log and from the first K = 3 placement (``placement-1``).

Cells per unit at the first synthesis of K = 4, from the hierarchical Yosys
report:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``u_merge``
     - 29,499
   * - ``u_product``
     - 21,083
   * - ``u_dft_row``
     - 11,095
   * - ``u_select``
     - 10,935
   * - ``u_dft_col``
     - 6,169
   * - ``u_power``
     - 5,821
   * - ``u_readout``
     - 3,312
   * - ``u_srs_in``
     - 2,023
   * - nine banks
     - 16,626
   * - ``u_bus_pipe``
     - 1,060
   * - top (phase, sweep, bank select)
     - 1,505

The estimate of 50,000 did not allow for the kit's flops. Every flop of the
block maps to DFFHQNx1, which has only an inverted output, and 16,636 flops
came with 15,092 INVx1 at K = 4. The merge queue (32 entries of port, new set
and hop powers) and the four 32:1 beam selects of the product unit are the
largest single structures.

Not checked here: timing, routability and power of the K = 4 placement.
