Release 1.5: the handshake mend and the clock gates through the whole flow
==========================================================================

Release 1.5 is the frozen RTL with two patches, applied by make to a copy in
``build/eco/rtl``:

- ``eco/rtl.patch``, the register files' clock gates of ECO 1 (specification,
  Accumulator bank, Register-file clock gates);
- ``eco/handshake.patch``, the register handshake against the AHB reset
  (specification, Registers and resets).

The bench is the frozen bench with ``eco/tb.patch``, in ``build/eco/tb``.
The layout is a new run of the whole flow, not a functional ECO on release
1.4's layout: release 1.4's held ECO route leaves spacing violations that do
not sign off (``runs/release-1.4.rst``), and a new run takes the gates and the
mend through the tree stage, the full route and the release flow's repair.
Level ``sca`` signs it off (``signoff/sca.toml``, with the power goal of at
most 82.0 mW).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - part
     - change
     - commit
   * - handshake RTL
     - The handshake takes ``s_ahb_hresetn`` from one flop, ``hresetn_q``,
       which clears the request toggle at the next edge and starts the
       ``clk`` side's copy. The two flops behind the acknowledge
       synchronizer are cleared until the fourth edge after the last at
       which ``hresetn_q`` shows the reset, and no access is issued before
       then. The hold registers load only from an address phase that is
       taken.
     - 70dc33f
   * - handshake tests
     - 36 rounds in ``rst_ahb`` with the reset behind a served write, two
       rounds after the case; the white-box run ``rst_ahb
       +late_reset_sample`` (``tb/sca_regs_checks.sv``).
     - 8bf695f
   * - shift mode
     - No case analysis on ``test_mode``, which is timed as an input of
       ``clk``; the placed check looks for unconstrained endpoints in both
       modes.
     - 70dc33f
   * - tree stage
     - The register files' clock gates leave the clock net before the tree
       is built and are placed on taps chosen for a 40 ps lead, in place of
       the macro clock buffers; a clock net over the fanout limit is split by
       a copy of its buffer.
     - 70dc33f, fce06ae
   * - ECO repair
     - An input port that meets logic without a buffer gets one.
     - 17eeef8

Tests of the handshake mend
---------------------------

Each was run on the RTL before the mend (the frozen RTL with
``eco/rtl.patch`` only) and on the mended RTL, with the bench of
``eco/tb.patch``, by ``signoff run --only bench`` and by the bench binary
that it builds.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - before the mend
     - mended RTL
   * - stale acknowledge after a two-edge reset
     - ``rst_ahb`` fails: "read of 000 in the first cycle after fabric reset
       takes 3 hclk cycles", "ID reads 00000001, expected 5ca00103", and the
       write form in 3 cycles; only falls after a+2 with two sampled edges
       fail, as the fault predicts
     - passes; every first access after release takes 10 ``hclk`` cycles
       (50 releases)
   * - replay after a late sample of the fall
     - ``rst_ahb +late_reset_sample`` fails: "core serves a write of 008
       with no access issued since its last serve", and STATUS reads
       00000100 against 00000101
     - passes, with 17 late samples applied
   * - hold registers loaded in reset
     - on the mended RTL with ``address_phase`` in place of
       ``address_taken`` in the hold-register load: "core serves a write of
       008 for an issued write of 004", and STATUS reads 00000100
     - passes

On the RTL before the mend the main bench without the new rounds passes, so
the rounds are what find the faults. The first access after release is
tested only on the first edge at which the pin is high; the 9 and 8 cycles
of an address phase on the second and third edges are derived in the
specification and not simulated.

Shift mode
----------

``make check`` on the placed database of ``release-1.5``: with the shift
constraints of commit 4809821, which hold ``test_mode`` at 1 by case
analysis, the shift check fails with 16,053 unconstrained endpoints
(``u_merge/g_queue.stored_power`` 3,047, ``u_select`` key registers 2,618,
``cov_tdata`` outputs and others behind the gates); with the new
constraints both modes are clean, the two synchronizer first stages bounded
by ``set_max_delay`` alone.

Runs
----

All in one folder, a fresh clone of 70dc33f with ``build/`` empty, on 15
cores (AMD EPYC), with ``NUM_CORES=14``. Each start of make ran from the
stage that a new commit changed, by the content stamps.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - run
     - commit
     - what ran and how it ended
   * - ``release-1.5a``
     - 70dc33f
     - ``make gds``; stopped in the tree stage on its own fanout check: a
       leaf net of the merge's output clock drove 25 loads against 24
   * - ``release-1.5``
     - fce06ae
     - ``make gds`` from the tree stage, then ``signoff run
       signoff/sca.toml --record`` at 8bf695f: 26 passed, FAIL
       ``electrical`` on one item, ``port_buffers``: ``scan_in[7]`` met
       ``u_regs/held_write/SI`` with no buffer. The tree stage's scan
       restitch joins each chain's first flop to its scan input's own net
       and removes the port buffer, and hold repair put a hold buffer back
       in front of every first flop but chain 7's. Its figures are
       ``runs/signoff.csv``.
   * - ``release-1.5b``
     - 17eeef8
     - ``make gds`` from the ECO sessions: the repair gave ``scan_in[7]`` a
       BUFx2 and the held route routed its two nets (0 violations by the
       router's count); then ``make signoff`` at d613348, which rebuilt
       nothing: 27 passed, FAIL ``routing`` on 4 violations on M4 at
       (115.285, 1.40) um between the buffer's new net and the held
       ``net2781`` (3 Lef58EolKeepOut, 1 Lef58SpacingEndOfLine). DRC
       passed. The project's checks were stopped for the next run.
   * - ``release-1.5c``
     - ec107c9
     - ``make gds`` from the ECO sessions, with the held route also
       releasing the 373 routed nets beside the new nets' guides (375 nets
       routed, 0 violations by the router's count); then ``make signoff``
       at b441ec8: 26 passed, FAIL ``routing`` (43 violations: corner
       spacing on M2 to M5, end-of-line rules on M4 and M5, among them bus
       outputs at the south edge) and ``drc`` (3 markers of M3.S.6 near
       (100 to 109, 10.2 to 10.6) um). The release of the nets is reverted
       (8e27226), so the committed flow builds ``release-1.5b``.

**Release 1.5 is not signed off.** Its best layout is ``release-1.5b``,
with one open item, ``sca:routing`` in ``signoff/pending``. It is also not
built by one start of ``make signoff``: the layout took three starts of make
in one folder.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, grid, scan, placement
     - 191, 10, 8, 12, 374
   * - tree (``release-1.5``)
     - 373
   * - global route and repair
     - 965
   * - detailed route
     - 4,140 (0 violations)
   * - ECO sessions, ``release-1.5``
     - 332 + 210 (no net to route), 304 + 203 (last round)
   * - ECO sessions, ``release-1.5b``
     - 317 + 197 + 82 (held route, 2 nets), 300 + 210 (last round)
   * - fill, final database, GDS (``release-1.5b``)
     - 235, 12
   * - sign-off (``release-1.5c``)
     - 1,428

Layout
------

.. image:: release_1_5.png

``runs/release_1_5.png`` (``make image``) and
``runs/unit_map_release_1_5.png`` (``make unit-map``) show the final
database of ``release-1.5``; ``release-1.5b`` adds one cell to it, the port
buffer, and reroutes two nets.

Global route: no overflow (M2 59.7%, M3 67.2% used), worst setup on the
estimate +24.2 ps, 822,016 um. Hold buffers: 1,168 from the tree stage and
442 from global route (1,610, against 1,719 in ``release-1.3``). The tree
stage's estimate puts the macro pins 35.9 to 61.7 ps ahead of their bank's
flops at SS (``reports/6_cts.txt``). The ECO's Vt recovery turned 10,047
SLVT cells into LVT and 309 more in the last round, leaving 2,005 SLVT of
92,384 cells. Setup before the ECO was -1.1 ps at SS (9 slew misses), +11.5
ps after the swaps; hold +3.2 ps at FF.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``release-1.5``
     - ``release-1.5b``
     - ``release-1.5c``
   * - verdict
     - FAIL, 26 passed (``electrical``)
     - FAIL, 27 passed (``routing``)
     - FAIL, 26 passed (``routing``, ``drc``)
   * - power on the workload at TT (goal 82.0 mW)
     - 77.79 mW
     - 77.80 mW
     - 77.80 mW
   * - setup at SS
     - +11.5 ps
     - +11.5 ps
     - +11.5 ps
   * - hold at FF
     - +3.2 ps
     - +3.2 ps
     - +3.2 ps
   * - routing violations
     - 0
     - 4
     - 43
   * - DRC markers beyond a stock block's
     - 0
     - 0
     - 3

Further figures of ``release-1.5c``'s sign-off, whose cells equal
``release-1.5b``'s: setup at TT +133.7 ps and FF +157.2 ps; hold at SS
+7.3 ps and TT +5.3 ps; shift mode setup +542.0 ps at SS and hold +3.2 ps at
FF, with the registers behind the gates timed; clock slew 46.7 ps at TT;
port skew 30.2 ps (limit 40.69 ps); clock insertion 392.4 ps at SS and
231.6 ps at FF (mean), skew 70.1 ps; static drop 1.67% (11.7 mV); 88,573
placed cells, 13,744 registers, 12,935 um2 of cell area; 659,730 um of
wire; 15 exceptions; coverage 99.3% of lines and 98.9% of branches;
mutants 26 of 30 and 20 of 20 in control. The macros take 35.1 mW of the
77.8 mW (Liberty and the configuration's 2 mW each), the clock tree
8.9 mW.

Four mutants survive (``mutants`` passes at 26 of 30): an inverted clock at
the CLK pin of ``u_select.u_rank_gate`` and of the write gate of
``u_pwr_bank[3]``, which change no output of any run (by reasoning: in a
simulation without delays they move the gated update by half a cycle, and
nothing reads it in between), and two in ``u_merge.cov_seen`` (``sca_merge.sv`` lines 167 and 169),
which the bound checks of ``tb/sca_checks.sv`` see on the RTL but the
mutant runs cannot. No better test was written for them.


Project checks
--------------

``make signoff`` of ``release-1.5c`` ran the project's checks on its final
database after the sign-off; its cells are ``release-1.5b``'s.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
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
     - every loop slack positive at SS: macro to R1 +92.2 ps
       (``u_pwr_bank[0]``) to +177.6 ps, R1 to R1 +245.0 to +284.7 ps
       (+98.9 and +220.7 at the least in ``release-1.3``)
   * - ``make macro-clock``
     - lead 32.9 to 68.4 ps at SS and 24.4 to 44.4 ps at FF, slew at the
       pins 77 to 98 ps at SS, macro input hold at least +5.7 ps at FF
   * - ``make design-report``
     - SLVT 2,011 of 88,573 standard cells (2.27%), utilization 55.6%
   * - ``make hold-report``, ``make power-breakdown``
     - ran; the seven register files take 21.10 mW by Liberty (27.1% of
       the 77.8 mW), the clock-tree buffers 2,347 cells
   * - ``make views``, ``make views-check``
     - views written; the read-back gives 10 passed, 0 failed

``make signoff`` of ``release-1.5c`` ended with 11 steps passed and 1 failed,
the sign-off.

The lead of ``u_cov_bank[1]``'s ``rclk`` (68.4 ps at SS) and of
``u_pwr_bank[2]`` and ``[3]`` (51 to 59 ps) stand well over the aim of
about 40 ps: the tap choice corrects each pin once on the placement
estimate, and the routed tree moves the bank's mean after it.

