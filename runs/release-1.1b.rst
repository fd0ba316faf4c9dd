Release 1.1 on a new machine
============================

Run ``release-1.1b`` is ``make signoff NUM_CORES=14`` from a fresh clone of
c9f9fe7, with ``build/`` absent, on a machine that had not built the block
before (15 cores at 2.0 GHz, 47 GB). No file that the flow reads differs
between c9f9fe7 and 6b7431e, the commit of release 1.1's verdict, so the run
builds release 1.1 again. It started at 14:06:30 UTC on 2026-12-21, the
checkout never moved, and make was never started again.

Every stage through the ECO's swap and repair sessions gave the figures of
``release-1.1``, line for line where the release record keeps the lines. The
run was then stopped in the ECO route, because the whole run takes about
twice as long on this machine as on the one of ``release-1.1`` and would not
have ended in the time available. So this run gives no verdict, and the
verdict of release 1.1 remains that of ``release-1.1``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ``release-1.1``
     - ``release-1.1b``
   * - synthesis
     - 192.78 s
     - 363.70 s
   * - placement
     - 347.38 s, 84,373 cells
     - 521.96 s, 84,373 cells
   * - clock tree
     - 593.42 s, 3,735 hold buffers
     - 859.85 s, 3,735 hold buffers
   * - global route and repair
     - 1,028.75 s, 0 overflow, 609 hold buffers
     - 1,699.37 s, 0 overflow, 609 hold buffers, 95,137 cells
   * - detailed route
     - 4,393.06 s, 0 violations
     - 8,850.52 s, 0 violations (20,804, 2,058, 1,016, 25, 0), 656,291 um
   * - extraction
     - 44.49 s
     - 76.00 s
   * - ECO swap session
     - 323.98 s
     - 541.83 s
   * - ECO repair session
     - 351.29 s, 95,143 cells
     - 597.54 s, 95,143 cells
   * - ECO route
     - 5,224.18 s, 0 violations (20,980 after the first pass)
     - 20,980 violations after the first pass (2,885 s), then stopped

The ECO's report (``reports/7_eco.txt``) of this run holds the lines that
``runs/release-1.1.rst`` gives for the ECO, with the same figures:

.. code-block:: text

   eco before: slow    setup   -3.6 ps, hold   13.2 ps
   eco before: fast    setup  161.8 ps, hold    1.1 ps
   eco: worst register clock-pin slew 66.0 ps
   eco: 1294 port registers of clk within 58.2 ps of the mean at SS (derated) before the swaps, 36.6 ps after; 15 clock drivers tried, 15 kept (window 37 ps)
   eco after the swaps: slow    setup   11.3 ps, hold   13.2 ps
   eco: 1 tree buffers with clock pins over 57 ps stood over 25 um from their sinks' median and moved there: clkbuf_4_3__f_u_product\/operand_clk (60.9 um)
   eco after repair: fast    setup  161.8 ps, hold    3.1 ps
   eco: SLVT 12820 of 95143 cells
   eco: 0 Vt swaps, 1 cells resized or moved, 6 cells added, 14 nets on them

The earlier machine's files are gone, so databases were compared by their
figures only, not byte for byte as in ``repeat-2``. Builds of the same RTL
on two machines had differed from synthesis on (``placement-3`` and
``placement-4``, ``runs/layout-4.rst``). With the synthesis settings for
repeatable builds (``runs/closure-1.rst``), two machines now give the same
figures through the ECO sessions.

What was not run
----------------

The ECO route destroyed the wires of 89,798 nets and took 89,812 nets from
their guides, the count of ``release-1.1``. Its first pass took 48 minutes and
left 20,980 violations, the count of the first pass in ``release-1.1``. make
was stopped at 18:50:53 UTC in the second pass, 4 hours 44 minutes after the
start, so the result of the ECO route is not known from this run.

The last swap session, the final stage, the GDS, ``signoff run`` and the
project's checks did not run. On this machine the stages above took 1.5 to
2.0 times as long as in ``release-1.1``. The stages of ``release-1.1`` with
its ``signoff run``, project checks and views took about 16,450 s, so a
whole ``make signoff`` would take about nine hours here (an estimate, with
the ECO route and the later stages at twice their time). A release run on
such a machine needs that time with nothing else on it.

The project's checks that need no layout ran beside this run on the same
machine: the RTL checks of sign-off (``function-5``, ``runs/verification.rst``)
and two bad inputs for ``make hold-report`` (``hold-bad``, same record), on
this run's placed and tree databases.
