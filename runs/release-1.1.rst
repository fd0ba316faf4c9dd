Release run 1.1
===============

``make signoff`` from a clean checkout, with ``build/`` absent, on this
machine (15 cores, 47 GB), ``NUM_CORES=14``. The checkout is a fresh clone
of the repository in a new folder; nothing was copied into it. Release 1.0
(``runs/release-1.0.rst``) ended in SIGNOFF FAIL on the port registers of
``clk`` and on clock-pin slew at TT. This run carries two ECO changes that
were found and tried on the release 1.0 build, and two flow changes that
the run itself needed (a last swap session after the ECO route, and the
GDS rule). Its verdict is **SIGNOFF PASS**.

How the run went
----------------

What ran, in UTC on 2026-12-21, in one folder:

.. list-table::
   :header-rows: 1

   * - time
     - commit
     - what make did
   * - 06:23:49
     - 0b16020 (the flow of release 1.0)
     - synthesis (193 s), floorplan, power grid, scan (41 s), placement
       (347 s), tree (593 s), global route with repair (1,029 s)
   * - 06:54:41
     - 7550e19 (``flow/eco_swap.tcl``, ``flow/eco.tcl`` and
       ``signoff/pending`` only)
     - the checkout moved while global route ran, and make went on:
       detailed route (4,393 s), extraction, the ECO sessions (324 s and
       351 s), the ECO route (5,224 s), final stage (384 s), GDS,
       ``signoff run``: SIGNOFF FAIL on one hold endpoint at FF (below)
   * - 10:37:40
     - 60969e9 (``Makefile`` and ``flow/finish.tcl`` only)
     - make was stopped during the project's checks, and started again at
       10:37:45 on the new commit: extraction of the ECO's routed
       database (47 s), the last swap session (280 s), final stage (360 s),
       then ``signoff run``, which failed LVS and DRC: make had not written
       the GDS again (below)
   * - 11:11:47
     - 6b7431e (``Makefile`` only)
     - make was stopped in ``signoff run`` and started again at once on the
       new commit: GDS (22 s), ``signoff run`` (SIGNOFF PASS), the own
       checks and the views

No stage before the ECO reads the files that the two moves changed, and
make takes the content stamp of each stage's inputs (``build/flow/hash``)
when it reaches that stage, so those stages ran once, on files equal in all
three commits, and the ECO and every stage after it on the commit named.

ECO changes, tried on the release 1.0 build
-------------------------------------------

Both were run on the routed database and extraction of ``release-1.0``
(``eco-8a``, ``eco-8b``), with the ECO's own sessions at 2 threads; neither
was routed there.

``eco-8a``, port registers. The swap session took its port registers from
timed paths, one path to an endpoint, so behind an output port it named
only the worst register, and it missed the bus pipeline's second stage,
which sign-off and ``make design-report`` count. The session now takes the
registers that the data ports reach through logic alone (``get_fanout`` and
``get_fanin``), as the design report does. Its lines, then the design
report's port table (SS, derated) on the swapped database:

.. code-block:: text

   release-1.0:  port registers of clk within 58.2 ps of the mean at SS (derated) before the swaps, 35.5 ps after; 2 clock drivers tried, 2 kept (window 37 ps)
   eco-8a:       port registers of clk within 58.2 ps of the mean at SS (derated) before the swaps, 36.6 ps after; 15 clock drivers tried, 15 kept (window 37 ps)

   edge   clock  registers      min     mean      max  furthest register (offset)
   north  clk          265    +15.6    +21.3    +25.3  u_bus_pipe/stage1_q[221]$_DFF_P_ (+25.3)
   east   clk          155     -4.0     +0.9    +25.3  u_readout/cov_tuser[14]$_DFFE_PP_ (+25.3)
   south  clk          271    -25.5    +31.3    +35.7  u_bus_pipe/stage2_q[255]$_DFF_P_ (+35.7)
   west   clk          597    -22.6     +1.9    +32.8  u_srs_in/tlast_err$_SDFF_PP0_ (+32.8)

On the release 1.0 final database the south edge read up to +45.4 ps with a
mean of +39.8 ps. The SLVT share after the swaps was 14.04% of the standard
cells.

``eco-8b``, clock-pin slew. The 16 register clock pins over 57 ps hang on
one leaf buffer, ``clkbuf_4_3__f_u_product/operand_clk`` (BUFx24), which the
final database placed at (71.8, 90.5) um while its 16 sinks lie between
y = 133.7 and 149.0 um: it drove its whole cluster through a 55 um wire.
The tree's clusters are at most 50 um across (``flow/cts.tcl``). The repair
session now moves a tree buffer whose register clock pins stay over the
limit, and which stands further than 25 um from the median of its sinks, to
that median; legalization places it with the new cells. Its nets are routed
again, so the move is judged on the parasitics extracted after that route.
With the placement estimate (``estimate_parasitics -placement``, TT) on the
release 1.0 final database, before and after the move:

.. code-block:: text

   before: worst sink slew 82.9 ps, sink arrival 340.3 to 343.9 ps, worst slew at the parent net's loads 26.9 ps
   moved to (79.0, 144.2) um: worst sink slew 16.5 ps, sink arrival 333.7 to 334.5 ps, parent net's loads 53.5 ps

The sinks' clock comes about 7 ps earlier. On the release 1.0 final database
(extracted), the worst hold slack of the paths from these 16 registers is
+13.0 ps at FF and +22.2 ps at TT, and the worst setup slack into them is
+409.9 ps at TT and +504.3 ps at FF, so the shift leaves both positive. The
repair session's lines:

.. code-block:: text

   eco: 15 register clock pins over 57 ps (worst 64.8 ps) on 1 tree buffers, 0 sized up; 15 pins over after (worst 64.8 ps)
   eco: 1 tree buffers with clock pins over 57 ps stood over 25 um from their sinks' median and moved there: clkbuf_4_3__f_u_product\/operand_clk (60.9 um)
   eco after repair: fast    setup  161.8 ps, hold    3.1 ps
   eco: 0 Vt swaps, 1 cells resized or moved, 6 cells added, 14 nets on them

Legalization moved the buffer by 3.9 um at most. Not known from these runs:
the slew and arrival that the second route gives the moved buffer's nets.

Repeat of the stages before the ECO
-----------------------------------

The stages before the ECO had the same inputs as in release 1.0, in another
folder (``repeat-2``). Their results, compared with those of release 1.0:

.. list-table::
   :header-rows: 1

   * - result
     - against release 1.0
   * - ``1_synth.v``
     - the same cells and nets; 79 lines differ, all ``assign`` statements
       between aliased wires of ``u_merge``'s forgetting carry chains, in
       another order
   * - ``2_floorplan.odb`` to ``6_cts.odb``
     - equal byte for byte
   * - ``7_groute.odb``
     - the same 95,137 cells with the same masters and places, the same
       91,551 nets with the same pins, non-default rules and route guides;
       the files differ in 16 bytes of odb's internal tables
   * - ``7_route.spef`` (extraction of the detailed route)
     - equal but for its date line
   * - router result
     - 0 violations in both

The time of the detailed route was 4,393 s against 5,028 s. So the ECO
sessions of this run start from the database on which ``eco-8a`` and
``eco-8b`` were run.

First verdict: hold at FF
-------------------------

The first ``signoff run`` of this run (``signoff run signoff/sca.toml -D
flow=build/flow -j 14``, from ``flow/signoff.sh``, 28 minutes) passed
``clocks`` (16 of 16, port registers and clock-pin slew among them), the
lock and 26 other checks, and failed one:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 659 s
           fail hold/func/FF: -0.001852 ns (at least 0), u_product/gen_unit[1].ai[4]$_DFF_P_/QN to u_select/g_hop_layer[1].port_q[2]$_DFF_P_/SI; 1 of 28133 endpoints miss, by 0.001852 ns in all
           fail hold/shift/FF: -0.001852 ns (at least 0), (the same path)
   PASS  clocks       16 of 16 items passed, 1700 s
   SIGNOFF FAIL sca (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The path is a scan hop from one of the 16 registers under the moved
``u_product`` buffer straight to the scan input of the next register on the
chain. On the final database at FF (extracted), the launch register's clock
arrives at 201.0 ps through the moved buffer (24.2 ps) and the capture
register's at 256.7 ps; the data takes 49.4 ps. The move had brought the
sinks' clock about 15 ps earlier at FF after the second route, where the
placement estimate had given 7 ps at TT, and this path had +13.0 ps before
the move.

``eco-8c``: the swap session run on this run's ECO database
(``7_eco.odb``) with the final extraction, in a folder of its own, 4
threads. Its lines:

.. code-block:: text

   eco before: slow    setup   12.6 ps, hold   14.0 ps
   eco before: typical setup  139.4 ps, hold    7.1 ps
   eco before: fast    setup  162.1 ps, hold   -1.9 ps
   eco: 1 endpoints under the 3 ps hold margin (shortfall 4.8 ps), 1 clock drivers tried in SLVT, 1 kept; 1 endpoints left (shortfall 2.3 ps)
   eco: 1294 port registers of clk within 36.0 ps of the mean at SS (derated) before the swaps, 36.0 ps after; 0 clock drivers tried, 0 kept (window 37 ps)
   eco after the swaps: slow    setup   12.6 ps, hold   14.0 ps
   eco after the swaps: typical setup  139.4 ps, hold   10.6 ps
   eco after the swaps: fast    setup  162.1 ps, hold    0.7 ps

It swapped the capture register's clock driver to SLVT, which clocks that
branch earlier, and left the endpoint at +0.7 ps, under the session's 3 ps
margin. The flow now runs that session once more after the ECO route
(``make eco-last``: extraction of ``7_eco.odb``, then ``flow/eco_swap.tcl``
on it, writing ``7_eco_last.odb``, which the final stage reads). Vt swaps
keep every wire, so no route follows and the extraction stays exact.

The GDS that the final stage did not renew
------------------------------------------

The ``signoff run`` after the last swap session failed two checks:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 274 s
           fail gds/cells: 2 cells differ between the GDS and the database: clkbuf_4_4_0_u_select/g_hop_layer[1].layer_clk (BUFx8_ASAP7_75t_SL) is not at its place in the GDS, only the GDS has a BUFx8_ASAP7_75t_L at 77.868 152.820 um
   FAIL  drc          2 of 3 items passed, 729 s
           fail gds/cells: (the same two cells)

``8_final.gds`` was dated 09:59:53, from the first final stage, and
``8_final.def`` 10:43:47. The DEF's rule has no recipe, so make did not read
its date again after the final stage had written it, and kept the GDS. The
GDS now follows ``8_final.odb`` as well (6b7431e); the next start wrote it
again (22 s), and LVS and DRC passed.

Layout
------

.. image:: unit_map_release_1_1.png
   :alt: Unit map of the release build (make unit-map on release-1.1)

``make unit-map`` on the final database of ``release-1.1``.

Stages
------

.. code-block:: text

   synth 192.78 s        (85,188 cells)
   5_place 347.38 s      (84,373 cells)
   6_cts 593.42 s        (3,735 hold buffers)
   7_groute 1028.75 s    (0 overflow, 609 hold buffers)
   7_route 4393.06 s     (0 violations)
   7_extract 44.49 s
   7_eco_swap 323.98 s
   7_eco 351.29 s
   7_eco_route 5224.18 s (every net from its guide: 20,980, 2,092, 983, 26, 1, 1, 0; 656,225 um)
   7_eco_extract 47.38 s
   7_eco_last 279.80 s
   8_final 359.98 s      (the first final stage, before the last swap session, took 383.77 s)
   8_gds 21.79 s

The ECO (``reports/7_eco.txt``), as in ``eco-8a`` and ``eco-8b``:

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
   eco route: 89812 nets routed from their guides, 0 violations left

The last swap session (``reports/7_eco_last.txt``) read the worst register
clock-pin slew at 45.1 ps (slow corner, from 66.0 before the ECO) and gave
the lines of ``eco-8c`` above.

Sign-off
--------

``signoff run signoff/sca.toml -D flow=build/flow -j 14`` (from
``flow/signoff.sh``) on 6b7431e, 26 minutes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 63 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  placement    4 of 4 items passed, 78 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  grid         7 of 7 items passed, 115 s
   PASS  bench        16 of 16 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  crossings    7 of 7 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  macros       7 of 7 items passed, 367 s
   PASS  lvs          7 of 7 items passed, 431 s
   PASS  electrical   19 of 19 items passed, 561 s
   PASS  parasitics   3 of 3 items passed, 566 s
   PASS  corners      11 of 11 items passed, 568 s
   PASS  slack        36 of 36 items passed, 569 s
   PASS  power        4 of 4 items passed, 577 s
   PASS  gatesim      24 of 24 items passed, 812 s
   PASS  drc          3 of 3 items passed, 827 s
   PASS  ir           2 of 2 items passed, 832 s
   PASS  mutants      2 of 2 items passed, 886 s
   PASS  rtl          7 of 7 items passed, 909 s
   PASS  routing      6 of 6 items passed, 1084 s
   PASS  exceptions   3 of 3 items passed, 1530 s
   PASS  constrained  19 of 19 items passed, 1530 s
   PASS  clocks       16 of 16 items passed, 1530 s
   PASS  sdc          23 of 23 items passed, 1532 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_vector=4 bench_burst_cycles_per_vector=4 bench_hold_cycles_per_vector=4 synth_cells=85188 die_area_um2=26920 core_area_um2=26206 cell_area_um2=13215 wire_length_um=6.5623e+05 power_mw=105.11 period_ns=0.8138 setup_slack_ns=0.01262 hold_slack_ns=0.000723 timed_endpoints=57130 exceptions=16 excepted_endpoints=64 max_delays_ns=0.8138
   SIGNOFF PASS sca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-1.0``
     - ``release-1.1``
   * - port registers of ``clk`` from the mean arrival at SS (limit 40.69 ps)
     - 45.4 ps, 189 of 1,288 over
     - 35.2 ps, none over
   * - the same at TT and FF
     - 42.1 and 40.8 ps
     - 35.5 and 37.3 ps
   * - worst register clock-pin slew at TT (limit 60 ps)
     - 63.3 ps, 13 pins over
     - 42.3 ps
   * - setup WNS at SS
     - +10.3 ps
     - +12.6 ps
   * - hold WNS at FF
     - +3.3 ps
     - +0.7 ps
   * - SLVT share of the standard cells
     - 14.02%
     - 14.04%
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

The verdict is **SIGNOFF PASS**. The items that decided the two classes
open on release 1.0, and the closest margins:

.. code-block:: text

   clocks  port_skew/func/SS/clk   0.035235 ns (at most 0.04069), u_bus_pipe/stage2_q[255]$_DFF_P_/CLK at 0.423, mean 0.3877; 0 of 1288 port registers over
   clocks  port_skew/func/TT/clk   0.035504 ns (at most 0.04069), u_bus_pipe/stage2_q[130]$_DFF_P_/CLK at 0.3221, mean 0.2866; 0 of 1288 port registers over
   clocks  port_skew/func/FF/clk   0.037268 ns (at most 0.04069), u_bus_pipe/stage2_q[130]$_DFF_P_/CLK at 0.2667, mean 0.2294; 0 of 1288 port registers over
   clocks  slew/func/TT            42.307 ps (at most 60), u_product/operand_bk_q[7]$_DFF_P_/CLK; 0 of 13741 pins over
   slack   setup/func/SS           0.01262 ns (at least 0), u_dft_col/diff_ready_q$_SDFF_PP0_/QN to u_dft_col/group_product[124]$_SDFF_PN1_/D
   slack   hold/func/FF            0.000723 ns (at least 0), u_product/gen_unit[1].ai[4]$_DFF_P_/QN to u_select/g_hop_layer[1].port_q[2]$_DFF_P_/SI
   slack   hold/func/TT            0.01062 ns (at least 0), u_merge/g_queue[24].stored_power[4]$_DFF_P_/QN to u_merge/g_queue[26].stored_port[0]$_DFF_P_/SI
   electrical  slew/func/SS        0 pins over; worst u_merge/_17097_/A 0.3128 ns (at most 0.32)
   ir      drop/VDD                2.703 % (at most 3), 18.9 mV at u_cov_bank[0].u_bank/u_ram/u_macro (65.514, 110.928)
   ir      drop/VSS                2.7221 % (at most 3), 19.1 mV at u_pwr_bank[1].u_bank/u_ram/u_macro (57.154, 110.976)
   power   total                   105.1 mW on the run test=workload, mode func, corner TT

``lock`` passed here, where it was not applicable in release 1.0.
``record`` compared the figures with ``runs/signoff.csv`` (``signoff-4``,
release 1.0) and passed. The file was not written again.

Bus latency with SS delays
--------------------------

``make bus-sim-sdf BUS_SDF_DIR=<own folder>`` on the final database and
extraction of ``release-1.1``, run outside ``make signoff``, beside ``signoff run``
(391 s, of which 193 s in Icarus):

.. code-block:: text

   bus_sdf: 3239 of 229793 wires and 2444 of 90795 cells annotated
   bus outputs changed 536.7 to 628.6 ps after the rising clk edge at the port (56098 changes)
   bus latency 2: PASS, 503 cycles of 265 bits checked, 0 mismatched

As on ``route-7``, the delays go on the bus cone only, late delays at SS
without the OCV derate; hold-side delays are not simulated. The bad inputs
(latencies 1 and 3, a slow input buffer, a bypassed stage) were run on
``route-6`` and not again here.

Release bars
------------

Run ``signoff-5``: ``signoff run signoff/sca.toml -D flow=<release build> -j 8 --release --out
build/signoff_rel11``, from the working checkout at 6b7431e on the release
build, beside the run's project checks (31 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed as in the run above, with the same figures.

Project checks and views
------------------------

``flow/signoff.sh`` ran them after ``signoff run`` on the final database;
its summary line is ``9 passed, 0 failed``:

.. code-block:: text

   make reset-sim      8 passed, 0 failed
   make scan-sim       8 passed, 0 failed
   make bus-sim        bus latency 2: PASS, 9999 cycles of 265 bits checked, 0 mismatched
   make loops          every loop slack is positive (runs/loops-release-1.1.rst)
   make design-report  SLVT share and port registers within their limits (SS and FF)
   make hold-report    4251 chains of 4345 hold buffers traced
   make views          LEF, netlist, SDC func and shift, Liberty at SS, TT and FF, SPEF, GDS
   make views-check    views: 10 passed, 0 failed

The design report at SS (``reports/design_slow.txt``):

.. code-block:: text

   SLVT 12821 of 91331 standard cells, 14.04% by count (limit 25.0%), 12.43% by area
   clock  registers      min     mean      max     skew
   clk        13711    349.9    387.7    428.3     78.3
   hclk          30    119.8    120.6    121.6      1.8
   edge   clock  registers      min     mean      max  furthest register (offset)
   north  clk          265    +15.1    +22.5    +27.0  u_bus_pipe/stage1_q[221]$_DFF_P_ (+27.0)
   east   clk          155     -4.1     +1.0    +27.0  u_readout/cov_tuser[14]$_DFFE_PP_ (+27.0)
   south  clk          271    -25.7    +30.8    +35.2  u_bus_pipe/stage2_q[255]$_DFF_P_ (+35.2)
   west   clk          597    -22.8     +1.4    +32.3  u_srs_in/tlast_err$_SDFF_PP0_ (+32.3)
   macro clocks ahead of their bank's flops by 36.4 to 54.1 ps (24.8 to 38.5 ps at FF)

The budgets of the timing models against the flat block
(``views/check/check_views.txt``, slack in ps):

.. code-block:: text

   corner   port                       check   flat OCV      flat     model  model-flat  model-OCV
   slow     s_axis_srs_tuser[0]        setup       57.8     107.6     115.0         7.4       57.2
   slow     s_axis_srs_tuser[0]        hold        82.4     122.8     116.2        -6.6       33.8
   slow     cov_tuser[0]               setup      184.8     196.4     196.8         0.4       12.0
   slow     cov_tuser[0]               hold       204.9     216.1     233.5        17.4       28.7
   fast     s_axis_srs_tuser[0]        hold        46.2      71.1      68.5        -2.6       22.3
   fast     cov_tuser[0]               hold       104.7     110.6     121.0        10.4       16.4

Time
----

From the start at 06:23:49 to the end of the last ``make signoff`` at
12:05:10 took 5 h 41 min, including the two stops. The last ``make
signoff`` ran 3,203 s (GDS, ``signoff run``, the project's checks and views). The
stages through the detailed route took 6,609 s, the ECO with its route
5,899 s, the last swap session with its extraction 327 s.
