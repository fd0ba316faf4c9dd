Vt recovery in the ECO, and the clock nets that cand-1 left open
===============================================================

Two changes of commit 72ff3ce to the post-route ECO, each run on the
databases of ``cand-1`` (``runs/tree-levers.rst``) before it went into the
flow.

Vt recovery
-----------

The release must keep the SLVT share at or below release 1.2's 14.18%;
``cand-1`` had 15.08% (13,396 SLVT cells). Synthesis maps from LVT and SLVT
alike for delay, so SLVT cells also stand on paths with far more slack than
the clock needs (``runs/loops-release-1.0.rst`` shows paths with 300 ps of
slack and 8 SLVT cells of 11).

Probe ``vt-probe-1`` read cand-1's first ECO database (``7_eco.odb``, the
input of its last ECO round) with its extraction (``7_eco.spef``) at the
three corners, as the ECO's swap session loads them, and counted the SLVT
cells by the worst setup slack on their outputs:

.. list-table::
   :header-rows: 1

   * - SLVT cells
     - count
   * - clock-tree cells (``clkbuf``, ``clkload``, ``delaybuf``, ``macro_clock`` names)
     - 291
   * - data cells with no finite slack on their outputs
     - 276
   * - setup slack under 20 ps
     - 50
   * - 20 to 40 ps
     - 400
   * - 40 to 60 ps
     - 1,115
   * - 60 to 100 ps
     - 2,643
   * - 100 to 200 ps
     - 6,482
   * - 200 ps and over
     - 2,137

The swap session (``flow/eco_swap.tcl``) now turns SLVT data cells with at
least ``ECO_VT_RECOVERY_SLACK`` (40 ps) of slack into LVT, in tiers of
200, 150, 100, 75 and 40 ps, after the hold and port-register swaps and
before the setup swaps. A tier stands where the endpoints under the check
margin do not grow, their summed shortfall grows by 0.5 ps at most, and no
slew or capacitance violation is added; otherwise its drivers of pins over
a slew limit and its cells on the paths under the margin go back to SLVT, up
to five times, and the whole tier where that is not enough. Clock-tree
cells and clock gates are left out. LVT data cells are slower, so hold can
only gain.

Four runs of the swap session on the same database and extraction, each
with the flow's margins (setup 3 ps, hold 3 ps, Vt setup 10 ps, port 3 ps):

.. list-table::
   :header-rows: 1

   * - run
     - check margin, tolerance, checks
     - to LVT
     - SLVT cells after
     - setup at SS after the swaps
   * - ``vt-recovery-1``
     - 10 ps, 0.05 ps, one check, the whole tier back on a miss
     - 6,397 (tiers of 200, 75 and 40 ps put back)
     - 6,998
     - not read
   * - ``vt-recovery-2``
     - 10 ps, 0.05 ps, three checks
     - 10,003 (40 ps tier put back)
     - 3,392
     - +10.4 ps
   * - ``vt-recovery-3``
     - 15 ps, 0.05 ps, five checks
     - stopped in the 100 ps tier
     - 
     - 
   * - ``vt-recovery-4``
     - 15 ps, 0.5 ps, five checks (72ff3ce)
     - 10,695 (1,682 put back)
     - 2,700
     - +11.8 ps

In ``vt-recovery-1`` the 200 ps tier added eight slew violations (LVT
drivers of long nets) and was put back whole. In ``vt-recovery-2`` the
recovery brought the worst path to +10.4 ps, just over the Vt setup
margin; the check margin went to 15 ps so that the recovered paths keep
5 ps over it. In ``vt-recovery-3`` the 100 ps tier left three endpoints
under 15 ps, as before it, but their summed shortfall rose from 11.2 to
11.3 ps with none of the tier's cells on their paths (the swapped cells'
input pins load the path's drivers a little differently), so the tier
would have been put back whole; it was stopped, and the tolerance went to
0.5 ps. ``vt-recovery-4`` (the flow's setting):

.. code-block:: text

   eco: Vt recovery at 200 ps, check 0: 2137 cells, 3 endpoints under 15 ps (3 before), shortfall 11.2 ps (11.2), 8 slew and capacitance violations (0)
   eco: Vt recovery at 200 ps, check 1: 2134 cells, 3 endpoints under 15 ps (3 before), shortfall 11.2 ps (11.2), 0 slew and capacitance violations (0)
   eco: Vt recovery at 150 ps, check 0: 2739 cells, 3 endpoints under 15 ps (3 before), shortfall 11.2 ps (11.2), 0 slew and capacitance violations (0)
   eco: Vt recovery at 100 ps, check 0: 3743 cells, 30 endpoints under 15 ps (3 before), shortfall 413.9 ps (11.2), 0 slew and capacitance violations (0)
   eco: Vt recovery at 100 ps, check 1: 3596 cells, 3 endpoints under 15 ps (3 before), shortfall 11.3 ps (11.2), 0 slew and capacitance violations (0)
   eco: Vt recovery at 75 ps, check 0: 1649 cells, 92 endpoints under 15 ps (3 before), shortfall 1061.2 ps (11.3), 0 slew and capacitance violations (0)
   eco: Vt recovery at 75 ps, check 2: 1414 cells, 3 endpoints under 15 ps (3 before), shortfall 11.2 ps (11.3), 0 slew and capacitance violations (0)
   eco: Vt recovery at 40 ps, check 0: 2109 cells, 936 endpoints under 15 ps (3 before), shortfall 25452.7 ps (11.2), 0 slew and capacitance violations (0)
   eco: Vt recovery at 40 ps, check 4: 812 cells, 3 endpoints under 15 ps (3 before), shortfall 10.9 ps (11.2), 0 slew and capacitance violations (0)
   eco: Vt recovery: 10695 SLVT data cells with at least 40 ps of setup slack became LVT (2134 at 200 ps, 2739 at 150 ps, 3596 at 100 ps, 1414 at 75 ps, 812 at 40 ps), 1682 put back; SLVT cells 13395 before, 2700 after
   eco: 1 endpoints under the 10 ps setup margin for Vt swaps (shortfall 2.6 ps), 1 cells tried in SLVT, 1 kept; 0 endpoints left (shortfall 0.0 ps)
   eco after the swaps: slow    setup   11.8 ps, hold   18.5 ps
   eco after the swaps: typical setup  139.9 ps, hold    9.6 ps
   eco after the swaps: fast    setup  162.3 ps, hold    3.2 ps
   eco after the swaps: setup TNS 0.0 ps, 0 slew and 0 capacitance violations

Worst setup and hold are those of cand-1's own last round (+11.8 ps at SS,
+3.2 ps at FF), with 2,700 SLVT cells of 92,620 (2.9%) in place of 13,396.
The session took 304 s at 14 threads (cand-1's last swap session, 186 s).

Power: ``signoff run signoff/sca.toml --only power`` on cand-1's
``7_eco.odb`` (``vt-power-before``) and on the database that
``vt-recovery-4`` wrote (``vt-power-after``), the same wires, each with
the check's own extraction and workload at TT. The cell sums are those of
``power/instances.tsv``, macros' stated power left out:

.. list-table::
   :header-rows: 1

   * - figure
     - ``vt-power-before``
     - ``vt-power-after``
   * - power on the workload at TT (check's figure)
     - 104.86 mW
     - 104.20 mW
   * - internal, switching, leakage (instances)
     - 72.16, 17.55, 1.15 mW
     - 71.66, 17.49, 1.05 mW

The recovery saves 0.66 mW, three quarters of it internal power: the SLVT
cells' own switching energy is higher than their LVT twins', and leakage at
TT is small. No other sign-off check was run on these databases.

The clock nets that cand-1 left open
------------------------------------

``cand-1``'s final layout has two open clock nets,
``clknet_2_1_0_u_product/operand_clk`` and
``clknet_4_7__leaf_u_product/operand_clk``: the input and output nets of
the leaf driver ``clkbuf_4_7__f_u_product/operand_clk`` (BUFx24, SLVT). Read
with OpenDB (``eco-wires-1``), both nets have wires in ``7_eco.odb`` and in
the last round's swap database, and none in the database that its repair
session wrote (``7_eco_placed.odb``); no other signal net lost its wires
there. In the first ECO round the same two nets lost their wires too (13
nets without wires in its ``7_eco_placed.odb``), but that round routed
every net without wires, since it had others to route. The last round's
repair session counted only the nets on changed cells, found none, and the
route was skipped:

.. code-block:: text

   eco: 2 register clock pins over 57 ps (worst 58.7 ps) on 1 tree buffers, 0 sized up; 2 pins over after (worst 58.7 ps)
   eco: 0 Vt swaps, 0 cells resized or moved, 0 cells added, 0 nets on them
   eco route: no net to route

The clock-pin step tries the driver of the pins over 57 ps in BUFx16f and
BUFx12f and puts it back where that does not help; the driver then has its
master and place again, but its nets are left without wires. That the
driver tried was ``clkbuf_4_7__f_u_product/operand_clk`` fits the two nets
and was not read from the log, which does not name it.

Since 72ff3ce the repair session (``flow/eco.tcl``) routes every signal net
that came in with wires and has none after the incremental global route,
with the nets of changed cells, and names them. Run ``eco-wires-2``, the
new repair session on cand-1's last-round swap database:

.. code-block:: text

   eco: 0 Vt swaps, 0 cells resized or moved, 0 cells added, 0 nets on them
   eco: 2 nets without wires and without a changed cell, routed with the rest: clknet_4_7__leaf_u_product\/operand_clk, clknet_2_1_0_u_product\/operand_clk

The route of those nets was not run here; in a run, the ECO's route of
changed nets routes them (``flow/eco_route.sh``).
