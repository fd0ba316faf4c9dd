Release 1.6: the request flops after a one-edge AHB reset
=========================================================

Release 1.6 is release 1.5 with one more RTL patch and one more bench patch:

- ``eco/reset_release.patch`` keeps the two flops behind the request
  synchronizer cleared until two ``clk`` edges after the ``clk`` copy of
  ``s_ahb_hresetn`` releases (specification, Registers and resets);
- ``eco/tb_release.patch`` adds the test below.

The layout is a new run of the whole flow, like release 1.5's, with the scan
restitch of the tree stage changed so that it keeps the port buffers.

Fault
-----

In release 1.5 the request toggle is cleared at each ``hclk`` edge after
``hresetn_q`` shows the AHB reset, and the ``clk`` copy of the reset starts
from the same flop. Where ``hresetn_q`` takes the asynchronous fall one edge
late, a reset of two sampled edges shows on ``hresetn_q`` for one edge only.
The last clearing of the toggle and the release of the copy then leave
``hclk`` on the same edge. If ``u_request_sync`` takes the cleared toggle one
``clk`` edge after ``u_ahb_reset_sync`` takes the risen ``hresetn_q`` (path
skew, or a first stage that resolves a cycle late), ``request_delayed`` and
``request_seen`` are released while ``request_synced`` still shows the old
toggle. ``serve`` then compares the stale ``request_seen`` with the cleared
``served`` and serves the held access, twice.

Fix
---

``request_clear`` holds the two flops cleared while the copy shows the reset
and for two ``clk`` edges after it releases (``ahb_release``, two flops
behind ``u_ahb_reset_sync``). The copy still falls when ``hresetn_q`` falls,
so the order on the way into the reset and the acknowledge side's clearing
to edge M + 4 are unchanged, and so is the latency of the first access. A
release of the copy one ``hclk`` edge later, from a second flop behind
``hresetn_q``, also orders the release, but the copy then also falls an edge
later, and the acknowledge side would have needed its clearing and the first
issue one edge later, which costs the first access a wait state.

Test
----

``eco/tb_release.patch`` extends the white-box run ``rst_ahb
+late_reset_sample``. After a release that ``hresetn_q`` showed on one edge,
the bound checker holds ``u_request_sync.meta_q`` at its old value over the
next ``clk`` edge, and a new idle round keeps the bus idle for three edges
after such a release, so that a replayed STATUS write shows in STATUS. The
runs below used the bench binary that ``signoff run --only bench`` builds,
with its Verilator flags.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - design and bench
     - ``+test=rst_ahb +case=forget2 +late_reset_sample``
   * - release 1.5 RTL, release 1.5 bench
     - passes
   * - release 1.5 RTL, release 1.6 bench
     - fails at 893 ns: "core serves a read of 000 with no access issued
       since its last serve"; past the first error, in the new round:
       "STATUS reads 00000100, expected 00000101"
   * - release 1.6 RTL, release 1.6 bench
     - passes, with 9 holds of ``u_request_sync.meta_q`` (all at 1)

Without ``+late_reset_sample`` the run passes on the release 1.6 RTL; there
``hresetn_q`` shows every reset on two edges and cannot reach the fault.
``signoff run --only bench`` passed 16 of 16 on the release 1.6 RTL. The
white-box run is an ``[[extra_bench]]`` entry, which the ``coverage`` check
runs and the ``bench`` check does not.

Flow changes
------------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - part
     - change
     - commit
   * - scan restitch (tree stage)
     - The first flop of each chain is joined to the output of its scan
       input's port buffer, which stays. In release 1.5 it was joined to the
       port's own net and the buffer removed, and the ECO stage put it back.
     - 270062c
   * - ECO route
     - After the held route, the router's check runs in a session of its own
       with every net plain (``flow/eco_route_check.py``). Where it finds a
       violation with a routed net, the changed nets are routed again
       without holding the others.
     - 0d4812e

Runs
----

All in one folder, a fresh clone of 270062c with ``build/`` empty, on 15
cores, with ``NUM_CORES=14``. Each start of make ran from the stage that a
new commit changed, by the content stamps.

``release-1.6a`` (``make gds`` at 270062c, then ``make signoff`` at
83c47b6, which rebuilt no stage) reached sign-off with 26 checks passed and
two open: ``routing`` on 4 corner-spacing violations and ``drc`` on one
marker. The tree stage kept every port buffer, and the ECO found no input
port without one. The ECO's hold repair added 9 buffers in ``u_pwr_bank[0]``
and ``u_pwr_bank[2]``, since hold at FF was +0.1 ps after the Vt swaps
against a margin of 3 ps, and the held route took their 28 nets with 0
violations by the router's count. Sign-off then read:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 2 ... net2934 and u_pwr_bank[0].u_bank/_0064_
        at 56.586 158.895 um, u_pwr_bank[0].u_bank/_0094_ and
        u_pwr_bank[0].u_bank/net2935 at 57.505 161.019 um
   fail rules/Corner_Spacing/M3: 2 ... net2897 and u_pwr_bank[2].u_bank/_0067_
        at 43.587 67.099 um, u_pwr_bank[0].u_bank/_0093_ and
        u_pwr_bank[0].u_bank/_0422_ at 55.575 166.781 um
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
        at (55.58, 166.78) in sca; stock blocks have none

In each pair the first or second net is one that the held route routed,
and the other is held. At (55.58, 166.78) the patch that the router put on
``_0093_`` comes within about 19.7 nm of the corner of the held ``_0422_``.
The router does not hold new wires to the corner-spacing and end-of-line
rules against special wiring, which is also the cause of release-1.5b's 4
violations. ``drt::check_drc`` over the routed nets' box, in a session of
its own on ``7_eco.odb``, finds exactly these 4 with a routed net (and 88
between held nets, as the route stage left them, which sign-off does not
report); in the held route's own session it finds none. Two repairs were
tried on that database and dropped: a second held route with the 4 held
nets routed too gave 9 new violations with routed nets, and routing the
changed nets at twice the spacing left the router at 27 to 38 violations.
The ECO route now falls back to its attempts without held wiring when the
check finds a violation (0d4812e).

Everything else of ``release-1.6a`` passed: setup +14.0 ps at SS, hold
+3.1 ps at FF, power 78.23 mW, IR drop 1.68%, 89,279 placed cells, and the
project's checks (11 of the 12 steps of ``make signoff``, all but the
sign-off itself, views-check 10 passed).

``release-1.6`` (``make signoff`` at 0d4812e, from the ECO sessions) gave
the same ECO sessions and the same 9 hold buffers. The held route and its
check found the 4 violations again, and the ECO route fell back to its
first attempt without held wiring:

.. code-block:: text

   eco route check: 4 violations with a routed net in (40.143, 62.931, 79.791, 171.231) um
     (88 more between held nets), 4 held nets in them (net2897, net2934,
     u_pwr_bank\[0\].u_bank/_0422_, u_pwr_bank\[0\].u_bank/net2935)
   eco route: attempt 1: 18 nets routed, 0 violations left
   eco route: attempt 1 took 718 s
   eco route: 89539 nets before, 18 routed by the ECO route, 87776 kept with equal wiring,
     0 wired before and changed, 0 gone

The last ECO round added nothing. The sign-off of that ``make signoff``
passed every check but ``routing``, whose one failing item was the pending
row of release 1.5 with nothing failing under it:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 635 s
   FAIL  routing      6 of 7 items passed, 752 s
           fail pending/*: nothing fails under the pending row sca:routing: remove the row
   SIGNOFF FAIL sca (not signed off): 27 passed; failed: routing

The row was removed (eaf1133), and ``signoff run signoff/sca.toml`` at
eaf1133 on the same build, in a second checkout, ended in SIGNOFF PASS
with 28 checks passed (lock not applicable there, since the checkout has
no lock beside it; ``signoff run --only lock`` passes in the project's own).
The project's checks of the ``make signoff`` at 0d4812e all passed, and
that ``make signoff`` ended with 11 steps passed and 1 failed, the
sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, grid, scan, placement
     - 133, 6, 5, 9, 325
   * - tree, global route and repair
     - 368, 680
   * - detailed route
     - 3,520 (0 violations)
   * - ECO sessions (``release-1.6``)
     - 316 + 196 + 856 (held route and check 133, attempt 718), 242 + 188 (last round, nothing to route)
   * - fill, final database, GDS
     - 236, 12
   * - sign-off
     - 1,144

Layout
------

.. image:: release_1_6.png

``runs/release_1_6.png`` (``make image``) and
``runs/unit_map_release_1_6.png`` (``make unit-map``) show the final
database of ``release-1.6``.

Global route: no overflow (M2 59.8%, M3 68.3% used), worst setup on the
estimate +7.3 ps, 828,506 um. Hold buffers: 602 from the tree stage and 122
from global route (1,168 and 442 in release 1.5); the scan restitch now
keeps the port buffers and removed 8 scan-only buffers. The ECO's Vt
recovery turned 10,562 SLVT cells into LVT and 414 more in the last round,
leaving 2,337 SLVT of 89,279 cells.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``release-1.6a``
     - ``release-1.6``
   * - verdict
     - FAIL, 26 passed (``routing``, ``drc``)
     - FAIL, 27 passed (pending row only); SIGNOFF PASS, 28 passed, at eaf1133
   * - setup at SS, TT, FF
     - +14.0, +135.3, +158.2 ps
     - +14.0, +135.3, +158.2 ps
   * - hold at SS, TT, FF
     - +13.3, +10.4, +3.1 ps
     - +13.2, +10.4, +3.1 ps
   * - shift mode setup at SS, hold at FF
     - +542.3, +3.1 ps
     - +542.3, +3.1 ps
   * - routing violations, DRC markers beyond a stock block's
     - 4, 1
     - 0, 0
   * - power on the workload at TT (goal 82.0 mW)
     - 78.23 mW
     - 78.23 mW
   * - IR drop
     - 1.68% (11.7 mV)
     - 1.68% (11.7 mV)
   * - clock slew at TT, port skew
     - 41.7, 35.5 ps
     - 41.7, 35.5 ps
   * - placed cells, registers
     - 89,279, 13,746
     - 89,279, 13,746

The macros take 35.1 mW of the 78.2 mW (Liberty and the configuration's
2 mW each), the clock tree 9.3 mW. Coverage is 99.3% of lines and 98.9% of
branches; mutants 26 of 30 and 20 of 20 in control, with the same four
survivors as release 1.5 (two inverted clocks at clock-gate pins and two
in ``u_merge.cov_seen``). No better test was written for them.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result on ``release-1.6``
   * - ``make reset-sim`` (patched RTL)
     - 8 passed, 0 failed
   * - ``make scan-sim`` (routed netlist, chains in tree order)
     - all 8 chains pass: chains 0 to 6 on ``clk`` with 1,958 or 1,959
       flops each, chain 7 on ``hclk`` with 31
   * - ``make bus-sim``
     - bus latency 2 passes, 9,999 cycles of 265 bits, and under each reset
   * - ``make bus-sim-sdf``
     - bus latency 2 passes with SDF at SS on the bus cone, 503 cycles
   * - ``make loops``
     - every loop slack positive at SS: macro to R1 +112.7 ps
       (``u_pwr_bank[2]``) to +167.2 ps, R1 to R1 +227.6 to +296.0 ps
   * - ``make macro-clock``
     - lead 26.4 to 60.4 ps at SS and 14.5 to 38.4 ps at FF, slew at the
       pins 74 to 106 ps at SS, macro input hold at least +3.1 ps at FF
   * - ``make design-report``
     - SLVT 2,337 of 89,279 standard cells (2.62%)
   * - ``make hold-report``, ``make power-breakdown``
     - ran
   * - ``make views``, ``make views-check``
     - views written; the read-back gives 10 passed, 0 failed

Not done
--------

- Release 1.6 was not built by one ``make signoff`` from a clean
  checkout: the layout took three starts of make in one folder.
- The white-box run models a late synchronizer stage only by a forced
  flop; a real late resolution shows in neither simulation nor static
  timing.
- The four mutant survivors have no better test.
