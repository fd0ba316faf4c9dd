Layout of the frozen RTL to GDS
===============================

The RTL frozen at 50fb823 was built again from a clean build folder on a new
machine with ``make place NUM_CORES=4``, ``make cts groute NUM_CORES=8`` and
``make route ROUTE_CORES=14``, with the router alone on the machine.

Placement and clock tree
------------------------

``placement-4`` did not repeat ``placement-3`` exactly: synthesis took the
same RTL and settings to 84,328 placed cells against 84,446, so the netlist
itself differs between the two machines. The figures are close.

.. list-table::
   :header-rows: 1

   * - figure
     - ``placement-3`` / ``cts-3``
     - ``placement-4`` / ``cts-4``
   * - placed cells
     - 84,446
     - 84,328
   * - setup WNS placed (ideal clocks)
     - +7.3 ps
     - +4.7 ps
   * - setup / hold WNS after the tree
     - +5.0 / +5.0 ps
     - +5.1 / +5.0 ps
   * - hold buffers at the tree
     - 4,570
     - 4,784
   * - ``clk`` port registers from the mean, SS late
     - -22.9 to +36.4 ps
     - -22.6 to +27.0 ps
   * - ``clk`` port registers from the mean, FF early
     - -11.5 to +28.3 ps
     - -11.1 to +20.5 ps
   * - macro clock pins ahead of their bank's flops, SS
     - 38.9 to 57.6 ps
     - 26.6 to 58.2 ps
   * - run time, placement / tree
     - 364 / 658 s
     - 275 / 417 s

Global route
------------

``route-5a`` used the layer reserve of ``route-4`` (0.45, 0.35, 0.2 and 0.1
on M2, M3, M4 and M5 to M7). Its demand sat on the lower layers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              434943        203045           46.68%             0 /  0 /  0
   M3              726894        429633           59.11%             0 /  0 /  0
   M4              675376        133420           19.75%             0 /  0 /  0
   M5              744897        269955           36.24%             0 /  0 /  0
   M6              564832         22470            3.98%             0 /  0 /  0
   M7              575748         73302           12.73%             0 /  0 /  0

M2 and M3 held 56% of the demand, while M6 and M7 stayed nearly empty, and
in ``route-4`` the same reserve gave 36,397 violations after the router's
first pass. The cell pins are on M1 and reach the router through M2, so
crowded M2 and M3 tracks slow every pass. Two global routes alone on the tree
database (no repair) compared more reserve:

.. list-table::
   :header-rows: 1

   * - reserve M2 / M3 / M4
     - M2 demand
     - M3 demand
     - M4 to M7 demand
     - wire
     - overflow
   * - 0.45 / 0.35 / 0.2 (``route-5a``)
     - 203,045
     - 429,633
     - 499,147
     - 805,193 um
     - 0
   * - 0.6 / 0.5 / 0.3
     - 157,464
     - 356,368
     - 621,889
     - 809,636 um
     - 0
   * - 0.7 / 0.6 / 0.35 (``route-5``)
     - 124,040
     - 282,965
     - 735,431
     - 816,753 um
     - 0

The stage now keeps 0.7, 0.6 and 0.35 in reserve. ``route-5`` then repaired
timing at global route as before:

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-5a``
     - ``route-5``
   * - setup / hold before repair
     - -28.5 / -9.0 ps
     - -46.8 / -4.5 ps
   * - buffers added for setup / hold
     - 27 / 431
     - 2 / 409
   * - setup / hold after repair
     - -12.3 / +1.2 ps
     - -8.0 / -3.2 ps
   * - setup TNS after repair
     - -48.3 ps
     - -36.8 ps
   * - cells
     - 92,564
     - 92,524
   * - run time of the stage
     - 1,027 s
     - 1,080 s

Detailed route of route-5
-------------------------

With the new reserve the router's first pass took 20 minutes on 14 threads
and left 32,464 violations (``route-4``: 49 minutes on 8 threads, 36,397).
The next passes were quicker than in ``route-4`` but stalled:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 0
     - 32,464
     - 20 min
   * - 1
     - 13,409
     - 30 min
   * - 2
     - 12,627
     - 20 min
   * - 3
     - 11,138
     - 13 min
   * - 4
     - 10,940
     - 6 min

The report of the fifth pass (``7_route_drc.rpt-4.rpt``) puts every one of
the 10,940 violations at x = 52, 69 or 105 um, which are the pin faces of the
three macro columns. Most are end-of-line keep-outs and spacing on M4 and M5,
with 1,150 ``Rect Only`` faults on M4:

.. code-block:: text

   Viol/Layer          M3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0    453      0    186      0
   EOL                  0      1      0    544      0      2
   Metal Spacing        2    613      0    529      0      7
   Rect Only            0   1150      0      0      0      0
   Short                0    148    413    725      4     29
   eolKeepOut           0   1784      0   4311      0     39

At the start of the route the router had warned for all 208 signal pins of
each macro that it took as a pattern for pin access (624 warnings):

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term
     u_cov_bank\[0\].u_bank/u_ram/u_macro/rdata_out[0]

The register file's pins are 24 nm squares on M4 at a 96 nm pitch, and the
M4 tracks lie at 12 nm plus multiples of 48 nm. The floorplan placed each
stack on the row grid (0.27 um) with the 28 um macros abutting, so no pin
centre fell on a track, and every pin was reached by an off-track jog that
breaks the M4 rules. The route was stopped after the fifth pass.

The floorplan now lowers each macro until its pins lie on the M4 track
below, which leaves gaps of under 48 nm inside a stack. The floorplan check
fails any macro signal pin off the M4 tracks. On the database of
``placement-4`` it reports 208 such pins on each of the seven macros.

Rebuild with the macros on the tracks
-------------------------------------

``placement-5``, ``cts-5`` and ``route-6`` were built from the new floorplan
with ``make groute NUM_CORES=8`` (synthesis as before).

.. list-table::
   :header-rows: 1

   * - figure
     - ``placement-4`` / ``cts-4`` / ``route-5``
     - ``placement-5`` / ``cts-5`` / ``route-6``
   * - placed cells, setup WNS placed
     - 84,328, +4.7 ps
     - 84,349, +3.0 ps
   * - setup / hold after the tree
     - +5.1 / +5.0 ps
     - +5.0 / +5.0 ps
   * - hold buffers at the tree
     - 4,784
     - 5,535
   * - ``clk`` port registers from the mean, SS late
     - -22.6 to +27.0 ps
     - -20.2 to +37.6 ps
   * - ``clk`` port registers from the mean, FF early
     - -11.1 to +20.5 ps
     - -10.8 to +23.4 ps
   * - macro clock pins ahead of their bank's flops, SS
     - 26.6 to 58.2 ps
     - 28.9 to 62.9 ps
   * - global route overflow, wire
     - 0, 817,250 um
     - 0, 814,936 um
   * - hold buffers at global route
     - 409
     - 813
   * - setup / hold after repair at global route
     - -8.0 / -3.2 ps
     - -26.8 / -10.3 ps
   * - setup TNS after repair
     - -36.8 ps
     - -92.5 ps
   * - cells after global route
     - 92,524
     - 93,689

Repair at global route met both setup and hold (+4.9 and +5.0 ps) on its own
estimate, and lost it again in the detailed placement and incremental global
route that follow: the worst hold path is the bus input to
``u_bus_pipe/stage1_q[99]``, which starts at a port and has no margin. The
routed layout is repaired by the ECO stage on extracted parasitics.

Detailed route of route-6
-------------------------

With every macro pin on its track the router gave no DRT-0419 warning and
converged in five passes, alone on 14 threads (95 minutes for the stage,
peak 32.8 GB):

.. list-table::
   :header-rows: 1

   * - pass
     - ``route-5`` violations
     - ``route-6`` violations
     - ``route-6`` time
   * - 0
     - 32,464
     - 21,934
     - 23 min
   * - 1
     - 13,409
     - 1,925
     - 34 min
   * - 2
     - 12,627
     - 1,012
     - 21 min
   * - 3
     - 11,138
     - 19
     - 11 min
   * - 4
     - 10,940 (stopped)
     - 0
     - 2 min

After pass 1 the violations no longer gathered at the pin faces: the largest
groups were end-of-line keep-outs on M2 (543) and spacing on M3 (230), spread
over the core. The routed layout has 657,347 um of signal wire and 922,593
vias on M2 to M7, with nothing on M1, M8 or M9.

The pictures below are ``make image`` on the routed database of ``route-6``:
the layout with its signal and clock wires, and the placement density.

.. image:: route_6.png
   :alt: Routed layout of route-6 (make image)

.. image:: route_6_density.png
   :alt: Placement density of route-6 (make image)

Timing of the routed layout and a first ECO
-------------------------------------------

On extracted parasitics the routed layout missed setup at SS and hold at FF
(the final stage's report, ``8_final.txt``):

.. code-block:: text

   u_dft_row/gen_twiddle[3].pair_q[49]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1154.1 1209.2  -55.1 (VIOLATED)
   u_product/beams[527]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  269.9  263.1   -6.8 (VIOLATED)
   tns max -756.5

The worst setup path starts at ``u_srs_in/beat_data[116]``, a scan flop of
the smallest size whose QN drives 25.6 fF of routed wire with a 331 ps slew
(185 ps in the flop, then 124 ps in an INVx1 with nine loads). The global
route estimate of that net was optimistic enough that repair left it alone.

A trial ECO script on the routed database, which is not in the repository,
repaired both on that view (15 cells resized
for setup, 94 hold buffers, 399 nets with their wires removed), with an
incremental global route around the repair. The global route then gave
guides to all 93,758 nets (997,777 guides), and the router's first pass
routed every net again over its old wires: it stood at 919,562 violations
at 40% and was stopped. The ECO stage was not yet in the flow, so
``signoff-1`` judged the routed database with filler cells
(``runs/signoff-1.rst``), and its timing misses stand in that run.
