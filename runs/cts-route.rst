Clock tree and global route
===========================

Runs ``cts-1`` and ``route-1`` take placement databases of the K = 3 design
through ``flow/cts.tcl`` and ``flow/route.tcl`` outside make, in a scratch
folder, with 4 threads for the tree and 8 for routing. ``cts-1`` was repeated
on the database of ``placement-2``. ``route-1`` ran on the placement of 89,193
cells that came before it.

The tree is built with the macro clock pins taken off it. Each macro then gets
its own BUFx4 from the tree net that puts it about 40 ps ahead of its bank's
flops, chosen from a delay estimate and again from the measured arrival. Port
registers more than 25 ps early get BUFx2 stages in front of their clock pin.
The SDC is read again with the tree built, setup is repaired at SS and hold at
FF (a second corner in the same session, 5 ps margin).

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1 on placement-2
   * - setup WNS / TNS at SS
     - +5.3 ps / 0
   * - hold WNS at FF, ``clk`` / ``hclk``
     - +0.8 / +6.1 ps
   * - hold buffers
     - 2,355
   * - ``clk`` insertion, SS late / FF early
     - 333 to 471 ps / 188 to 278 ps
   * - port registers from the mean arrival, SS / FF
     - -27.5 to +10.6 ps / -18.1 to +11.4 ps
   * - ``hclk`` port registers from the mean
     - within 0.3 ps
   * - macro clock pins ahead of their bank's flops, SS
     - 33.7 to 69.6 ps
   * - run time
     - 655 s

The spread of the port registers is taken against the mean of each corner's
own arrivals, not sign-off's reference, so it is an estimate of the check.
The macro lead misses the aim of about 40 ps on both sides.

Global route (``route-1``) used signals on M2 to M7 with layer adjustments
of 0.45 on M2, 0.35 on M3, 0.2 on M4 and 0.1 above:

.. code-block:: text

   Total 4032803 1207720 29.95% 0 / 0 / 0

That is no overflow, 856,056 um of wire and 860,539 vias. Setup read -26.2 ps
and hold -9.9 ps at global route, and -18.5 ps (TNS -86.2 ps) and -1.3 ps
after repair there, within the 5% floor, so detailed routing started. ASAP7's
technology LEF has no antenna rules, and ``check_antennas`` found nothing.

Detailed routing was stopped in its first pass. The router used 12.3 GB at
10% of the pass, 19.2 GB at 20% and 24 GB soon after, still growing by about
1.2 GB every 30 s, while the machine also ran other jobs. No routed database,
filler cells, GDS or sign-off run came from ``route-1``. ``flow/finish.tcl``
(filler cells, supplies, database and DEF before extraction) ran only on the
tree's database, up to extraction.

.. image:: cts_k3.png

The detailed route that followed is in ``runs/route-pin-face.rst``.
