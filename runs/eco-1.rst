ECO 1 stage: register-file clock gates on release 1.3's layout
===============================================================

ECO 1 gates the two clock pins of each register file with its read and
write enable (specification, Accumulator bank, Register-file clock gates).
``flow/eco1_gates.tcl`` takes release 1.3's final database and its
extracted parasitics, removes each macro's clock buffer from the tree stage,
places an ICGx4_ASAP7_75t_L for each pin on a tree tap chosen for the gate's
delay, connects the enables, the test enable and the gated clocks, and
gives the changed nets new guides. ``flow/eco_route.sh`` routes them, and
the release flow's swap and repair sessions, fill and GDS follow
(``make eco1-gds``). The runs below were made on the final database of
``release-1.3`` while the stage was written, each named ``eco1-dev-N``.

Tap choice
----------

Each pin should lead its bank's flops by 40 ps, which is 42 ps in the late
arrivals at SS that the stage compares (5% clock derate). The stage works on
the placement estimate and adds to it each pin's difference between the
extracted and the estimated lead before the ECO (-3.0 to +14.0 ps). The
figures below are that corrected estimate after the last legalization.

.. list-table::
   :header-rows: 1

   * - run
     - method
     - lead at SS (late), 14 pins
   * - before the ECO (extracted)
     - BUFx4 of the tree stage
     - 42.9 to 62.6 ps
   * - ``eco1-dev-1``
     - one tap for both gates of a macro, measured delay, one correction
     - 33.2 to 61.8 ps
   * - ``eco1-dev-2``
     - a tap for each gate, corrections over three passes
     - 20.3 to 76.9 ps
   * - ``eco1-dev-3``, ``eco1-dev-4``
     - a tap for each gate, the best of four measured passes
     - 33.2 to 61.2 ps

The corrections alone do not settle, because a tap on the tree's upper
levels, or on the leaf net of the bank's own flops, moves the bank's mean as
well, and a prediction then misses by 20 ps. The stage now measures every
pin on the legalized gates in each pass and keeps the best tap and place
seen. Two banks stay off the target, as before the ECO:
``u_cov_bank[1]`` (56.0 and 61.2 ps, against 62.6 and 61.7 before) finds no
later tap within 45 um, and ``u_pwr_bank[1]`` (33.2 and 35.2 ps, against
43.0 before) no earlier one.

The estimate does not hold after routing. On ``eco1-dev-4``, routed and
extracted (``make macro-clock`` on the database of the gate stage, leads
as midpoints, as the design report gives them):

.. list-table::
   :header-rows: 1

   * - lead
     - before the ECO (``release-1.3``)
     - after the gates (``eco1-dev-4``)
   * - SS, 14 pins
     - 36.7 to 54.6 ps
     - 11.6 to 45.7 ps
   * - FF, 14 pins
     - 24.4 to 38.8 ps
     - 0.6 to 29.1 ps
   * - worst hold at the macro inputs, FF
     - +4.6 ps
     - -18.0 ps (``u_cov_bank[1]`` read address)

The routed gate nets are slower than the placement estimate, by up to
29 ps at ``u_cov_bank[1]``'s ``rclk`` (147.8 ps of slew at SS, the
longest net), and the correction taken from the old buffer does not carry
over to the gate. The release flow's repair then mends hold: 81 endpoints
under the 3 ps margin at FF, 8 of them taken by clock drivers in SLVT, and
69 hold buffers on the macro inputs with 5 slew buffers, after which the
macro inputs hold by +3.0 ps or more at FF. The aim of the ECO was no hold
buffer. A tap choice on the extracted delays of the routed gates, one more
route of the changed nets, has not been tried.

``eco1-dev-1`` stopped on the stage's own check that every net that lost
its wires is a changed net:

.. code-block:: text

   Error: eco1_gates.tcl, 316 eco1: net clknet_2_1_0_clk_regs has lost its wires but is not a changed net

The first pass had connected a gate to that tap and the second moved it
away. The incremental global route takes the wires of every net whose pins
changed, so every tap that a gate visits is now routed again.

Route of the changed nets
-------------------------

``eco1-dev-2`` routed its 44 changed nets with the route that
``runs/eco-route.rst`` describes, which clears the guides of every routed
net and keeps its wires. It stopped after 1,856 s (6 threads, peak 28.3 GB)
in the router's second pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 490.
   [INFO DRT-0199]   Number of violations = 20.
   [ERROR DRT-1231] Pin u_cov_bank\[2\].u_bank/issue_update_address\[2\]$_DFF_P_/SE does not have access point

The first pass left a cut-spacing violation on V6 of
``u_cov_bank[2].u_bank/u_ram/write_clk`` at (103.5, 102.9) um, 3 um from
that scan-enable pin. To mend it the router ripped up the nets around it,
among them the pin's net, which it may not route, since it has no guides,
and so has no access point for. That is the cause of the earlier
DRT-1231 stops too: the stopped pins were on routed nets that no change
touched. Giving guides back to every routed net near the changed nets
would have routed 16,025 to 27,513 nets again (bins of 0.5 to 2 um around
the changed nets' guides), because the test-enable and clock nets that the
gates join run across the die. That was not tried.

``flow/eco_route_held.py`` now holds every routed net as special wiring,
which the router treats as fixed and never rips up, and routes the changed
nets alone. Each held net's own wire is detached for the route and attached
again after it, with its guides. Two faults showed on the flow's small
example design (``gcd`` of OpenROAD-flow-scripts on the same platform, three
buffers added, run ``eco-held-0``) before it worked:

- Writing the route back crashed the router (signal 11 in
  ``updateDbAccessPoints``) on the access points that the first route had
  stored on the held nets' pins. They are cleared before the route.
- The router removed the plain wires of the nets marked special, so all
  428 held nets came out without wiring. Their wires are now detached.

After that, the 6 changed nets routed with 0 violations, and all 428 other
nets had the same wiring as before, by ``flow/compare_wires.py`` on the DEF
before and after. The router's own check read the same 5 violations on the
database before and after (the route stage leaves them, as
``runs/eco-route.rst`` shows for this block).

On ``eco1-dev-3`` the held route took 420 s (8 threads, peak 11.9 GB):

.. image:: eco1_dev_6_nets.png
   :alt: Die of release 1.3 with the 44 nets that the gate stage of eco1-dev-6 routed

The picture (``flow/image_nets.tcl`` on the gate stage's routed database of
``eco1-dev-6``) shows the 44 changed nets, the clock taps, enables, test
enables and gated clocks around the macro columns.

.. code-block:: text

   eco route held: 44 nets to route, 87119 routed nets held as special wiring
   eco route held: 44 nets routed, 0 violations left
   eco route: 88908 nets before, 44 routed by the ECO route, 87119 kept with equal wiring, 0 wired before and changed, 0 gone

The passes went 175, 23, 3, 1, 1, 0. ``flow/eco_route.sh`` runs the held route
first and falls back to the earlier attempts where it fails.

Gates in the hierarchy
----------------------

The database keeps the hierarchy of the synthesized netlist (157 module
instances). ``eco1-dev-3`` made the gates at the top with a path for a name
(``.../u_ram/u_read_gate/u_icg``), and no lookup through the hierarchy found
them: reading the extracted parasitics gave 2,411 warnings such as

.. code-block:: text

   [WARNING STA-1650] 8_final.spef line 876661, net u_cov_bank\[2\].u_bank/u_ram/u_read_gate/u_icg not found.

and the gated clock nets lost their driver's pin in the parasitics. The
gates now join the module of ``sca_ram_64x64`` as ``u_read_gate`` and
``u_write_gate``, as the repair buffers join theirs. A probe that made one
gate so, extracted and read the parasitics back gave no warning, and
``eco1-dev-4`` chose the same taps and routed in 601 s (4 threads) with the
same counts as ``eco1-dev-3``.

Shorts under held wires
-----------------------

The sign-off run on ``eco1-dev-4``'s final database (every check, 3 jobs,
stopped after LVS and equivalence had passed or failed, to free memory for
the release run) failed LVS on one short:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 387 s
           fail shorts: 1 shorts: net2872 to the inside of u_cov_bank[0].u_bank/u_ram/u_read_gate

``net2872`` has M1 shapes where the read gate of ``u_cov_bank[0]`` was
placed. A held wire is never moved, and the router checks no held shape
against the cells, so the short was not reported by the route. The held
route now takes every routed net with an M1 or V1 shape within 0.1 um of a
changed cell (a cell with every signal pin on a net to route) and routes it
again with the changed nets. On the example design 10 such nets lay on the
3 added buffers and routed with 0 violations. On ``eco1-dev-5`` (the placed
database of ``eco1-dev-4``) that check, on M1 and V1 only, found 21 cells
and 64 nets, but not ``net2872``, whose wire is on M2: the clock pin and
an obstruction of ICGx4_ASAP7_75t_L are on M2, and sign-off failed on the
same short. The check now takes each changed cell's own pin and obstruction
shapes, placed by its transform, on every layer. On ``eco1-dev-6`` it found
68 nets, ``net2872`` among them:

.. code-block:: text

   eco route held: 112 nets to route, 68 of them routed nets with wires on the 21 changed cells (...)
   eco route: the held route took 650 s
   eco route: 88908 nets before, 44 routed by the ECO route, 87055 kept with equal wiring, 64 wired before and changed, 0 gone

Spacing against held wires
--------------------------

Sign-off's routing check and DRC on ``eco1-dev-5`` found what the held
route does not see: the router holds the new wires to no corner-spacing or
end-of-line rule against the held ones. The routing check read 112
violations, every one between a net that the ECO routed and a held net,
for example

.. code-block:: text

   fail rules/Corner_Spacing/M3: 41 in violations.txt: clknet_2_2_0_clk_regs and u_dft_col/_04896_ at 29.439 135.978 um, ...
   fail rules/Lef58EolKeepOut/M4: 18 in violations.txt: clknet_0_u_cov_bank[1].u_bank/r1_clk and u_product/net2203 at 81.049 69.840 um, ...

and the DRC deck 35 markers of M2.S.6, M3.S.6, M4.S.2 and M5.S.2 in the 56
of 280 windows that it reads. No fix is in the flow. A round that reads the
routed result back in the router's own checker around the changed nets and
routes the two nets of each violation again, with the rest held, would be
the next step.

Repair after the gates
----------------------

On ``eco1-dev-5`` the repair session also split a test-enable net that the
gates had taken over its fanout limit (``net6237``, 24 clock-gate SE pins),
and ``repair_design`` chose an HB3xp67, one of the kit's delay cells, which
the flow allows for hold repair. Sign-off read 1.04 ns of slew at SS on 31
pins behind it. The delay cells are now barred while ``repair_design``
runs.
