Layout of the frozen RTL
========================

The RTL frozen at 50fb823 was taken through ``make gds BUILD=build/flow2``
with the floorplan of 2e58e04 (bus pins over the east region only, a tie
cell for every tied pin), 4 threads up to the tree and 8 from then on.

Placement and clock tree
------------------------

The outline follows from the synthesized area (11,355 um² of cells) and came
out at 138.672 x 194.130 um, which is now the frozen outline.
``repair_tie_fanout`` added 448 TIEHI and 96 TIELO cells.

.. list-table::
   :header-rows: 1

   * - figure
     - ``placement-3``
     - ``cts-3``
   * - cells
     - 84,446
     - 91,953
   * - utilization
     - 53.2% (floorplan check)
     - 57% (tree, hold buffers and repair in)
   * - setup WNS / TNS at SS
     - +7.3 ps / 0 (ideal clocks)
     - +5.0 ps / 0
   * - hold WNS at FF
     - not judged
     - +5.0 ps, after 4,570 hold buffers (3,310 endpoints, most on SI pins)
   * - ``clk`` port registers from the mean arrival, SS
     - n/a
     - -22.9 to +36.4 ps (881 registers)
   * - ``clk`` port registers from the mean arrival, FF
     - n/a
     - -11.5 to +28.3 ps
   * - macro clock pins ahead of their bank's flops, SS
     - n/a
     - 38.9 to 57.6 ps
   * - run time
     - 364 s
     - 658 s

The latest port register is ``u_bus_pipe/stage2_q[257]`` at the south edge,
+36.4 ps at SS, inside the 40 ps window but with little room. The tree stage
moves early port registers only. The macro lead is nearer its aim of 40 ps
than in ``cts-1`` (33.7 to 69.6 ps), though five of seven macros are still
more than 10 ps early. The tree's picture is ``cts_3.png``.

The project's reports read the tree database with placement estimates
(``flow/report_design.tcl`` at SS and FF, ``flow/report_loops.tcl`` at SS),
each corner in a session of its own:

.. code-block:: text

   SLVT 12829 of 91953 standard cells, 13.95% by count (limit 25.0%), 12.35% by area
   clk        13711    379.3    405.8    440.6     61.4
   north  clk          265     -6.8    +20.7    +34.8  u_bus_pipe/stage1_q[262]$_DFF_P_ (+34.8)
   south  clk          272     -6.6    +21.7    +34.8  u_bus_pipe/stage2_q[257]$_DFF_P_ (+34.8)
   west   clk          597    -22.4     -3.6    +14.9  u_srs_in/hold_data_q[133]$_DFF_P_ (-22.4)

.. list-table::
   :header-rows: 1

   * - bank
     - macro to R1 (ps)
     - R1 to R1 (ps)
     - SLVT cells on the worst path
     - macro clock lead SS / FF (ps)
   * - ``u_cov_bank[0]``
     - +159.5
     - +301.9
     - 8
     - 39.5 / 24.1
   * - ``u_cov_bank[1]``
     - +153.4
     - +333.0
     - 6
     - 46.6 / 18.2
   * - ``u_cov_bank[2]``
     - +186.7
     - +337.0
     - 6
     - 41.8 / 20.8
   * - ``u_pwr_bank[0]``
     - +165.3
     - +288.6
     - 4
     - 46.0 / 33.5
   * - ``u_pwr_bank[1]``
     - +156.4
     - +289.0
     - 4
     - 51.9 / 39.2
   * - ``u_pwr_bank[2]``
     - +170.4
     - +302.4
     - 5
     - 50.3 / 38.1
   * - ``u_pwr_bank[3]``
     - +145.4
     - +258.3
     - 4
     - 33.6 / 12.9

The design report takes each arrival as the midpoint of its early and late
value, so its port and macro figures differ from the tree stage's, which
take the late arrival with the derate. At FF the macro lead shrinks to 12.9
to 39.2 ps, which leaves the macro inputs of power bank 3 with less hold
margin than R6 planned.

.. image:: cts_3.png

Global route
------------

``route-4`` used the stage as it stood before the global and detailed route
were split (a single ``flow/route.tcl``).

.. code-block:: text

   Total          3722697       1129818           30.35%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 802960 um
   u_product/select_beam_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1141.7 1170.8  -29.1 (VIOLATED)
   u_bus_pipe/stage1_q[257]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  309.0  282.9  -26.2 (VIOLATED)

Repair at global route resized 210 cells and added 35 buffers for setup and
563 for hold, which read +5.1 ps and +5.0 ps. After the detailed placement
and incremental global route that follow it, the stage read:

.. code-block:: text

   u_pwr_bank[2].u_bank/issue_update_data[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1140.2 1147.8   -7.6 (VIOLATED)
   u_bus_pipe/stage1_q[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  312.1  302.2   -9.9 (VIOLATED)

That is within the floor of -41 ps, with 92,551 cells and no overflow.

Detailed route
--------------

The router's first pass took 49 minutes and ended with 36,397 violations at
30 GB. The second pass went on at about the same pace:

.. code-block:: text

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 36397 violations.
       elapsed time = 00:03:56, memory = 28873.29 (MB).
       ...
       Completing 90% with 18531 violations.
       elapsed time = 01:09:21, memory = 31652.05 (MB).
   [INFO DRT-0267] cpu time = 10:42:34, elapsed time = 01:28:02, memory = 28708.60 (MB), peak = 32389.18 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 90% with 13792 violations.
       elapsed time = 00:56:14, memory = 29998.93 (MB).

The second pass took 88 minutes, in part while the machine also ran other
jobs. The run was stopped in its third pass, at 13,792 violations, so no
routed database, GDS or sign-off run of it exists. The router's violation
report is written only from the fifth pass on, so where the violations lie
was not seen. Global and detailed route are now separate stages, and a
detailed route can restart from ``7_groute.odb`` with more threads.
