Leaf buffers at their sinks in the tree stage
=============================================

On ``release-1.0`` and ``release-1.1`` the clock pins of ``u_product``'s
operand registers came out of the detailed route over the 60 ps slew limit
at TT, and the ECO had to swap their driver and move one leaf buffer of
``u_product/operand_clk`` 60.9 um to its sinks. The cause is in the tree. The
H-tree of that gated clock leaves its leaf buffers (BUFx24) at the branch
points, while the sinks of each lie elsewhere. On the tree database of
``release-1.1b`` (``6_cts.odb``), 13 leaf buffers with two or more sinks
stand more than 25 um from the median of their sinks, eight of them on
``operand_clk`` (28.7 to 61.1 um), the others on ``u_select``'s capture and
group-layer clocks and on ``u_merge``'s output clock.

Run ``cts-6`` took the placed database of ``release-1.1b`` through the tree
stage and global route with ``flow/cts.tcl`` changed in two places, in a
scratch folder at 4 threads beside the detailed route of ``release-1.1b``:

- right after ``clock_tree_synthesis``, every tree buffer that stands more
  than 25 um (half the clusters' 50 um diameter) from the median of its
  non-buffer sinks moves to that median, before the legalization of the tree
- the port registers come from the ports' fan-in and fan-out
  (``get_fanout`` and ``get_fanin``), as in the ECO's swap session, in place
  of timed paths

.. code-block:: text

   cts: leaf buffer clkbuf_4_3__f_u_product\/operand_clk moved 63.4 um to its sinks
   cts: leaf buffer clkbuf_4_2__f_u_product\/operand_clk moved 57.2 um to its sinks
   ...
   cts: 12 leaf buffers moved to their sinks

The worst clock-pin slew below is read at TT on the placement estimate, with
clock wires on M5, for both databases in the same way.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-1.1b``
     - ``cts-6``
   * - worst register clock-pin slew at TT, tree database
     - 83.6 ps (``u_product/gen_unit[2].bi[1]``)
     - 59.0 ps (``u_product/operand_bk_q[35]``)
   * - register clock pins over 50 ps at TT
     - 27 of 13,741
     - 3 of 13,741
   * - hold buffers, tree and global route
     - 3,735 and 609
     - 3,733 and 611
   * - port registers of ``clk`` at SS after the tree (late arrival)
     - 881 registers, -27.1 to +62.1 ps
     - 1,294 registers, -27.2 to +62.1 ps
   * - setup at SS and hold at FF after global route and repair (estimate)
     - +15.5 ps, +7.0 ps
     - +10.2 ps, +7.0 ps
   * - global route
     - 0 overflow, 820,434 um
     - 0 overflow, 820,345 um

The move takes the slew at the operand registers under the limit before
routing, and it costs no hold buffers. The fuller port list changes little
at the tree. The tree stage only delays early registers, and it delays the
same 20 registers as before (one of them by two buffers instead of one),
because the registers that the list adds stand inside the early side of the
window. The late side, where the bus pipeline's second stage lies, is left
as built in both runs. The setup after global route is 5.3 ps lower, on a
path into ``u_merge/forgotten[317]``, which this run did not trace further.

Not known from this run: the slew and arrivals after the detailed route and
extraction, and whether the ECO then needs no cell. On ``release-1.1`` the
ECO also added cells for hold at FF and for one slew pin, so it would route
the block again in any case. Neither change was in the flow then (the move
is since commit 27ed8cd, run ``leaf-1`` below). They waited for
a full run from the tree stage to sign-off.

Run leaf-1: the move in the flow
--------------------------------

Commit 27ed8cd put the move into the tree stage (``flow/cts.tcl``), without
the fuller port list. Run ``leaf-1`` is ``make route NUM_CORES=14`` in a clone
of that commit whose build folder held the stages of ``release-1.1b``
through placement; their inputs have the same content, so make started at
the tree stage.

.. code-block:: text

   cts: 12 leaf buffers moved to their sinks
   [INFO RSZ-0032] Inserted 3733 hold buffers.        (tree stage, 829.7 s)
   [INFO RSZ-0032] Inserted 611 hold buffers.         (global route, 1,750.8 s)
   worst slack max 10.2
   [INFO GRT-0018] Total wirelength: 820345 um

The tree and global route gave the figures of ``cts-6`` (4 threads) at 14
threads. The detailed route was paused for 63 minutes while ``eco-route-1``
held the router's memory, and then ran slower than on ``release-1.1b``
(``top`` showed 12.6% of the processor time taken by the host at 02:47
UTC, and the route used about 11 of its 14 threads). Its first pass ended
at 02:26 UTC, 99 minutes after the route resumed (21,060 violations,
against 20,804 on ``release-1.1b``). It was stopped in its second pass, because it could not
end in the time left, and the machine went to ``eco-route-2``. So the move
has still not been judged after the detailed route and extraction, and no
ECO has run on it.

One tree for gated and ungated sinks
------------------------------------

The tree builder treats the 128 clock gates like macros. It builds one tree
for them and another for the 3,793 ungated flops, and the two part at the
clock port, so paths between them get no CRPR (``hold-report-6``,
``runs/closure-1.rst``). Run ``trunk-1`` built the tree alone on the placed
database of ``release-1.1b`` twice, with the stage's settings and with
``-no_insertion_delay`` added, and timed hold on the placement estimate
before the macro taps, the port balance and any repair (2 threads each).

.. code-block:: text

   default:             Clock net "clk" for macros has 128 sinks.
                        Clock net "clk_regs" for registers has 3793 sinks.
   -no_insertion_delay: Clock net "clk" has 3921 sinks.

.. list-table::
   :header-rows: 1

   * - figure
     - stage settings
     - with ``-no_insertion_delay``
   * - hold WNS and TNS at FF
     - -70.5 ps, -30,709.8 ps
     - -121.4 ps, -120,195.6 ps
   * - hold WNS and TNS at SS
     - -81.4 ps, -33,693.6 ps
     - -179.0 ps, -134,120.0 ps

With one tree, the builder no longer allows for the delay of each gate and
its own subtree, so the gated flops come late against the ungated ones, and
hold misses grow fourfold. A common trunk has to keep that balance, for
example by building the two trees below a shared trunk of placed buffers, which
has not been tried.
