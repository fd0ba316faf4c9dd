ECO route of the changed nets alone
===================================

Up to release 1.1 the ECO stage routed the whole block again whenever it
added or moved a cell: on ``release-1.1`` it destroyed every wire and routed
89,812 nets from their guides for 6 added cells and 1 moved buffer (5,224 s
at 14 threads), and the layout that came out was no longer the one that the
ECO had analysed. ``flow/eco_route.tcl`` now routes only the nets on the
changed cells and keeps every other wire. This record gives what the router
needs for that, the causes that the earlier tries hit, and the first run on
the block.

What the router needs
---------------------

Three probes on the flow's own small example design (``gcd`` of
OpenROAD-flow-scripts on the same platform, 441 nets, routed by the stock
flow, run ``eco-route-0``) showed the router's behaviour on a routed
database, each with three buffers added by ``insert_buffer``, one cell moved
by 2 um, legalization, ``dbWire_destroy`` on the nets of those cells and an
incremental global route around the change. The incremental global route
destroyed the wires of 26 more nets, which the probes did not trace (the
probes did not lock the unchanged cells for legalization, as
``flow/eco.tcl`` does), so 34 nets had lost their wires and 3 new nets had
none. Each net's wiring was compared between the DEF before and after the
route, as ``flow/compare_wires.py`` now does.

.. list-table::
   :header-rows: 1

   * - guides given to the router
     - track assignment
     - result
   * - every net's (the routed database keeps the global route's guides)
     - 1,472 and 922 wires, every net
     - 0 violations; the router routed every net again, and 40 nets came
       out with other wiring than before, 6 more than had lost their wires
   * - only the nets without wires
     - 199 and 132 wires
     - violations stuck at 4, then 19, then 39 on M1, on ``clknet_0_clk``
       against its own buffers' pins, until the run was stopped
   * - as above, with the non-default rule of the routed nets set aside
     - 199 and 132 wires
     - 0 violations after three passes; each of the 397 nets that still
       had wires kept them exactly, and the 37 without were routed

The router takes every net that has guides as a net to route, whether it has
wires or not, and runs track assignment over the whole of it. A net without
guides keeps its wires. The stuck violations are not made by the change:
read back into the router with no change at all and only one net guided,
the routed database shows the same four M1 spacing violations, between the
clock tree's root net and the pins of its own buffers. They vanish when the
net's non-default rule (``CTS_NDR_0``, double spacing) is set aside, and the
route that drew those wires had ended with none, so the router reads the
rule differently on wires that it did not draw in the same session. It cannot
mend them on a net that it may not route. With the rule set aside on the
routed nets, the database reads back clean.

So the route stage of the ECO now:

- clears the guides of every net that has wires, keeps its wires, and gives
  the guides back after the route, so that the database still holds the
  global route of every net;
- sets aside the non-default rule of those nets for the route and gives it
  back before the database is written (their segments then carry the mark
  TAPER, at the same coordinates);
- routes the nets without wires, which ``flow/eco.tcl`` has given new guides;
- where the router stops on a pin without access point (DRT-1231), starts
  again from the same database with that pin's net routed again too (at most
  three times), and where that fails or violations are left, routes every net
  from its guide as the route stage does, and says so in the report;
- writes the DEF before and after the route and counts, per net, the wiring
  kept, changed and routed (``reports/7_eco_route_nets.txt``).

The earlier tries, as read now:

- ``eco-1`` (``route-6``) and ``eco-7`` (``route-7``) cleared the guides of
  the untouched nets but kept their non-default rules, so the root nets of
  the tree would read back with violations of the kind above, which the router
  could not mend. That is the likely cause of the passes that kept sweeping
  the block with thousands of violations (2,900, 1,728 and 807 on
  ``eco-7``); those runs were not repeated to show it. Both stopped on
  DRT-1231 on a routed net that the router had ripped up, which has no pin
  access in the router while it has no guides, as ``eco-route-1`` below
  shows again.
- ``eco-7b`` kept every guide, so track assignment took every net (441,555
  vertical wires), a full route.
- ``layout-4``'s trial gave guides to all nets with their wires kept, and the
  router routed every net again over its old wires.

Run eco-route-1
---------------

``eco-route-1`` ran the new ``flow/eco_route.sh`` (8 threads; the first
attempt ran a version that did not yet give the kept nets their guides back
after the route, which changes nothing in the route) on the ECO database of
``release-1.1b`` (``7_eco_placed.odb``): the ECO's own change of 6
added cells (five buffers from slew repair, four of them on register-file
write data, and one hold buffer) and the tree buffer
``clkbuf_4_3__f_u_product/operand_clk`` moved 60.9 um, which leave 14 nets
without wires. The run of ``release-1.1b`` itself had routed every net
again at that point.

.. code-block:: text

   eco route: attempt 1: 14 nets to route from their guides, 89798 routed nets kept, 269 of them with their non-default rule set aside
   eco route: attempt 1 failed after 1122 s
   eco route: attempt 1 stopped on pins without access point: u_cov_bank\[1\].u_bank/rd_data_valid$_SDFF_PP0_/SI
   eco route: attempt 2: 15 nets to route from their guides, 89797 routed nets kept, 269 of them with their non-default rule set aside
   eco route: attempt 2: 15 nets routed, 0 violations left
   eco route: attempt 2 took 2818 s

The first attempt stopped in the router's first pass on the scan input of a
flop in ``u_cov_bank[1]``, 58 um below the moved buffer. Its net
(``net3400``, 21 pins) had wires and no guides, and none of the 14 nets'
guides reaches the box of its guides, so the router ripped it up for a cause of its
own that this run did not trace (the router writes no report of its first
pass), and found no access point on it. The second attempt routed that net
too and ended clean.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco-route-1`` (8 threads)
     - ``release-1.1`` (full ECO route, 14 threads)
   * - nets routed
     - 15 (the ECO's 14 and ``net3400``)
     - 89,812
   * - violations after each pass
     - 129, 0
     - 20,980, 2,092, 983, 26, 1, 1, 0
   * - time
     - 2,818 s for the clean attempt (pin access 566 s, first pass 1,259 s,
       second 959 s), 3,950 s with the failed one
     - 5,224 s
   * - peak memory
     - 29.6 GB
     - not recorded

The comparison of the DEF of ``7_eco_placed.odb`` (the ECO's database, with
the wires of the 14 changed nets destroyed) with that of the routed database
gives:

.. code-block:: text

   eco route: 91557 nets before, 14 routed by the ECO route, 89797 kept with equal wiring, 1 wired before and changed, 0 gone

The one changed net is ``net3400``, routed again by the second attempt. Every
other net that had wires before the route has the same layers, coordinates
and vias after it, the 269 root nets of the tree included.

.. image:: eco_route_1.png
   :alt: Die of release-1.1b with the 15 nets that eco-route-1 routed

The picture (``flow/image_nets.tcl`` on the routed database of
``eco-route-1``) shows the 15 nets that the route took, highlighted, with
the macros outlined: the register-file write data beside the upper macro,
the moved tree buffer's input net up the east side of the macro column with
its leaf net above it, the hold buffer's nets in the upper right, the bus
pipeline net on the east and ``net3400`` in the middle.

Each pass of the router still sweeps the whole block: pin access for all
instances (9.4 minutes at 8 threads) and a first pass of 21 minutes, against
35 minutes for the first pass of the full route at 14 threads. The cost of
the route is therefore about that of two passes of a full route, however few
nets change, and a retry on DRT-1231 costs a whole attempt again. What the
router needs to give a ripped-up net without guides its pin access has not
been found: the probes on the example design give every pin a preferred
access point whether its net has guides or not.

Run ``drc-box-1`` read the routed databases back into the router's own
checker (``drt::check_drc_cmd``, 4 threads), first on the box from (72, 74) to
(90, 89) um, around ``net3400``. The detailed route of ``release-1.1b``, which
had ended with 0 violations, reads back with 10 there, and the ECO database
(guides cleared, rules set aside) with the same 10:

.. code-block:: text

   violation type: Corner Spacing
   	srcs: net:u_pwr_bank\[2\].upd_addr\[5\] net:clknet_leaf_172_clk_regs
   	bbox = (74.2430, 83.7840) - (74.2570, 83.8080) on Layer M4
   violation type: Lef58SpacingEndOfLine
   	srcs: net:u_cov_bank\[1\].u_bank/_0038_
   	bbox = (75.0470, 75.7800) - (75.0730, 75.7980) on Layer M2
   ...
   violation type: Metal Spacing
   	srcs: net:u_cov_bank\[1\].u_bank/_0630_
   	bbox = (84.8390, 75.7800) - (84.8470, 75.7980) on Layer M2

The check of the whole die at once did not fit in the machine's memory
(45 GB, stopped by the kernel), so the same run then checked the routed
database of ``release-1.1b`` in 70 tiles of 20 x 20 um (1,211 s): 1,086
violations on 341 nets, 38 of them within 0.2 um of a tile's edge.

.. code-block:: text

   773 Lef58EolKeepOut, 177 Metal Spacing, 81 Lef58SpacingEndOfLine, 35 Corner Spacing, 20 Min Width
   by layer: M1 2, M2 495, M3 338, M4 220, M5 16, M6 15

The router's checker therefore reads the routed database back with about a
thousand violations that the route that drew it did not report. Release 1.1's
route, whose figures ``release-1.1b`` repeats, passed sign-off's DRC, so these
are the router's reading of its own rules on wires read back, not faults
that sign-off found. ``net3400`` is not among them, but read-back violations
on routed nets without guides are a likely reason for the router to rip up
a net far from every change; it has not been shown.

The last ECO round on eco-route-1
---------------------------------

``eco-route-1-last`` extracted the routed database of ``eco-route-1``
(83.5 s) and ran the last round of commit 9d73631 on it, the swap session
(559.6 s) and the repair session (704.2 s), at 4 threads, without the route
that would follow, since the router's memory was taken by another run.

.. code-block:: text

   eco before: fast    setup  161.8 ps, hold   -2.4 ps
   eco: worst register clock-pin slew 44.9 ps
   eco: 2 endpoints under the 3 ps hold margin (shortfall 5.7 ps), 2 clock drivers tried in SLVT, 1 kept; 2 endpoints left (shortfall 3.0 ps)
   eco after the swaps: fast    setup  161.8 ps, hold    0.2 ps
   eco after repair: slow    setup   11.3 ps, hold   13.3 ps
   eco after repair: typical setup  139.2 ps, hold    9.1 ps
   eco after repair: fast    setup  161.8 ps, hold    3.2 ps
   eco: 0 Vt swaps, 0 cells resized or moved, 2 cells added, 4 nets on them
   [INFO RSZ-0032] Inserted 2 hold buffers.

The route of the changed nets leaves the same hold miss at FF as the full
route of ``release-1.1`` did (-2.4 ps here, -1.9 ps there), on the same
endpoint, ``u_select/g_hop_layer[1].port_q[2]/SI``, whose launching flop
``u_product/gen_unit[1].ai[4]`` hangs on the tree buffer that the ECO moved.
This points to the moved buffer, whose new wires the ECO had judged on the
estimate, and not to the route of the rest of the block. The
swaps reach +0.2 ps, as on ``release-1.1`` (+0.7 ps). The repair session of
the last round adds two hold buffers and reaches +3.2 ps at FF on its own
timing. Its route follows below (``eco-route-2``).

Run eco-route-2: the last round's route
---------------------------------------

``eco-route-2`` ran ``flow/eco_route.sh`` of commit 9d73631 at 14 threads on
the repair session's database of ``eco-route-1-last`` (2 hold buffers added,
4 nets without wires), then extracted the routed database and read it back
with the swap session, as the flow's checks on the ECO do.

.. code-block:: text

   eco route: attempt 1: 4 nets to route from their guides, 89810 routed nets kept, 269 of them with their non-default rule set aside
   eco route: attempt 1: 4 nets routed, 0 violations left
   eco route: attempt 1 took 1720 s
   eco route: 91559 nets before, 4 routed by the ECO route, 89810 kept with equal wiring, 0 wired before and changed, 0 gone

The router's pin access took 358 s, its first pass 687 s (20 violations)
and its second 598 s (0 violations); the peak memory was 32.5 GB. No attempt
stopped, and no routed net changed. The readout of the routed database
(extraction 53.1 s, swap session 268.8 s, three corners loaded):

.. code-block:: text

   eco before: slow    setup   11.3 ps, hold   13.3 ps
   eco before: typical setup  139.2 ps, hold    9.1 ps
   eco before: fast    setup  161.8 ps, hold    3.2 ps
   eco before: setup TNS 0.0 ps, 0 slew and 0 capacitance violations
   eco: worst register clock-pin slew 45.0 ps
   eco: 0 endpoints under the 3 ps hold margin (shortfall 0.0 ps), 0 clock drivers tried in SLVT, 0 kept; 0 endpoints left (shortfall 0.0 ps)

So on the ECO of ``release-1.1b``, the flow of 9d73631 ends with hold at
every corner at or above its 3 ps margin on its own extraction and timing
(+3.2 ps at FF, where ``release-1.1`` ended at +0.7 ps), and the two ECO
routes together took 2,818 s plus 1,122 s for the stopped attempt (8
threads) and 1,720 s (14 threads). This database has not been through
``signoff run``: the final stage, GDS and sign-off did not run on it, and
sign-off's timing can read a few ps away from the ECO's.
