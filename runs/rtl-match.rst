Netlist against RTL
===================

Run ``logic-1`` was the first ``signoff run --only size,equiv,rtl,gatesim``
on a layout, the placed database of ``placement-2`` (``-D stage=5_place``).
Size, equivalence with the synthesized netlist and the gate-level bench
passed. The comparison with the RTL failed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 730 s
           fail registers: 203 of 14047 registers' next states differ from the RTL:
           u_dft_col.diff_imag_q[1][10], u_dft_col.diff_imag_q[1][11], ...
           note: 52 registers of the RTL have no partner: u_select.g_group_layer[0].key_q[2], ...
           note: 99 registers of the final netlist have no partner: ...
           u_dft_col.diff_imag_q[0][28], u_dft_col.diff_imag_q[0][29], ...

The netlist is not wrong, since the bench passed on it. The names are.
Synthesis names a register of an unpacked array that is written in a loop by
its flat bit index under element 0 (``diff_imag_q[0][28]`` is element 1,
bit 7), while the RTL reader names it by element and bit, so every element
but the first was paired with the wrong register or with none. The column
butterfly (``sum_*_q``, ``diff_*_q``) and the last row stage (``bin_*_q``)
were hit, and with them everything that they feed (``first_row_q``,
``group_power``, ``group_product``). The state registers of the register
block and the readout were re-encoded by Yosys's FSM pass, which left
``ready_q``, ``error_q`` and ``cov_req_ready`` without partners.

Fixes, tried on a synthesis of their own before the layout was rebuilt
(``logic-2``, ``-D stage=2_floorplan`` of that synthesis):

- The six arrays are packed (``logic [7:0][20:0]``), so both readers name
  their bits alike. The logic is unchanged.
- The two state registers carry ``fsm_encoding = "none"`` and keep their
  encoding and names.
- The group sort registers of the selector are listed under ``[[retimed]]``.
  Their beam-index bits follow from the position and the compare results,
  and synthesis merges them with one another. What they feed rests on random
  cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - ``logic-1``
     - arrays packed, FSMs kept
     - and ``[[retimed]]`` (``logic-2``)
   * - registers that differ or have no match
     - 203 of 14,047
     - 28 of 14,029
     - 0
   * - compare points on random cycles
     - not reached
     - not reached
     - 49 of 42,977
   * - verdict of ``rtl``
     - FAIL
     - FAIL
     - PASS (443 s)

The 49 points that rest on 20,000 random cycles are registers of the hop
sort layers (``u_select.g_hop_layer[*].key_q``). Equivalence of the final
netlist with the synthesized one does not depend on names and passed
before and after.

On the tree database of the frozen RTL (``logic-3``: ``signoff run --only
size,structure,crossings,equiv,rtl,gatesim -D flow=build/flow2 -D
stage=6_cts -j 6``) all six checks passed: the bench on the synthesized and
the tree netlists from four starts each (24 of 24), equivalence, the RTL
comparison with one of 42,480 points (``u_select.rank[8]``) on random cycles,
structure and crossings. Synthesis gave 86,879 cells.
