Hold buffers and the clock tree: ungated subtrees on the gates' tree, chains in tree order
===========================================================================================

Release 1.2 carries 4,346 hold buffers (3,733 from the tree stage, 613
from global route). ``hold-report-6`` (``runs/closure-1.rst``) traced two
thirds of them to launch and capture on trees that part at the clock port,
and 56% of them sat on scan inputs. This record measures two changes of the
tree stage, each by itself and then together, at global route.

The tree as built
-----------------

Traced on the tree database of ``rebuild-1.2`` (``runs/power-breakdown.rst``),
arrivals on the placement estimate with clock wires on M5:

.. code-block:: text

   ungated flop init_active:
     delaybuf_26_clk .. delaybuf_29_clk   4 x BUFx24 from the port (x = 14 to 49 um)   SS  66 -> 175 ps
     clkbuf_regs_0_clk, clkbuf_0_clk_regs (71.8, 97)                                 SS 204, 230
     clkbuf_1_1_0 / clkbuf_2_3_0 / clkbuf_4_14_0 (BUFx8), clkbuf_leaf_112 (BUFx12)   SS 262 .. 399
     flop CLK                                                                        SS 451, FF 226
   gated flop u_cov_bank[0].u_bank/issue_update_data[0]:
     clkbuf_0_clk (79.9, 99.9) .. clkbuf_leaf_16_clk, delaybuf_2, delaybuf_3         SS  77 .. 303
     u_issue_gate/u_icg CLK                                                          SS 335, FF 173
     2 levels of the gated net                                                       SS 363, 403
     flop CLK                                                                        SS 436, FF 224

The two trees share only the clock port. Sixteen BUFx8 of the ungated tree
(``clkbuf_4_*_0_clk_regs``, input arrival 343 ps at SS) drive its 200 leaf
buffers; the clock gates' inputs arrive at 320 to 338 ps. That is the
level at which the ungated subtrees can hang on the gates' tree.

Changes
-------

- ``flow/clock_rehang.tcl`` (``rehang_ungated``): after the tree is built,
  each driver of ungated leaf buffers is taken off the ungated tree and
  connected to a net of the gates' tree above any gate (or through one
  BUFx4 beside it), within 45 um, whose arrival plus 0.3 ps per um of new
  wire (plus 22 ps for the BUFx4) is nearest its own; the choice is made
  again three times with each buffer's measured error. The ungated trunk,
  which then drives nothing, is removed with its dummy loads. An ungated
  and a gated flop then share the gates' tree down to the net where they
  meet.
- ``flow/scan_order.tcl`` (``scan_order_chains``): the flops of each clock
  are ordered by a depth-first walk of its tree, the flops of a net first,
  nearest first, then its branches, nearest first; the order is cut into
  the chains of the scan stage with the same clocks and lengths, the scan
  inputs are rewired, buffers that fed scan inputs alone are removed, and
  the chains go to ``scan_chains_cts.txt``. Neighbours in a chain then hang
  on the same leaf buffer wherever the chain allows.

Runs
----

Every run started from the placed database of ``rebuild-1.2`` (same
commit, same placement) and ran the tree stage and global route. Runs 1 to
3 had 4 threads beside other work; ``cand-1`` ran 14 threads from commit
489b487.

.. code-block:: text

   scan-order-1:  scan order: 8 chains restitched in clock-tree order, 51816 um between neighbours, 17 scan-only buffers removed
                  [INFO RSZ-0032] Inserted 1612 hold buffers.          (tree stage)
                  [INFO RSZ-0032] Inserted 113 hold buffers.           (global route)
   rehang-1:      clock rehang: 16 buffers hung on the gates' tree, 0 kept, 12 tree buffers removed; arrival change at SS from -29.5 to 13.5 ps
                  [INFO RSZ-0032] Inserted 2662 hold buffers.
                  [INFO RSZ-0032] Inserted 753 hold buffers.
   tree-levers-1: (both)
                  [INFO RSZ-0032] Inserted 1526 hold buffers.
                  [INFO RSZ-0032] Inserted 133 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rebuild-1.2``
     - ``scan-order-1``
     - ``rehang-1``
     - ``tree-levers-1``
     - ``cand-1``
   * - hold buffers, tree stage
     - 3,733
     - 1,612
     - 2,662
     - 1,526
     - 1,526
   * - hold buffers, global route
     - 611
     - 113
     - 753
     - 133
     - 132
   * - hold buffers, total
     - 4,344
     - 1,725
     - 3,415
     - 1,659
     - 1,658
   * - setup at SS after repair at global route
     - +10.2 ps
     - -10.0 ps
     - +26.7 ps
     - +23.2 ps
     - +13.8 ps
   * - global route wire, overflow
     - 820,345 um, 0
     - 821,901 um, 0
     - 820,486 um, 0
     - 822,042 um, 0
     - 821,984 um, 0
   * - port registers of clk at SS after the tree (flow's list, scan ports included)
     - -27.2 to +62.0 ps
     - -27.1 to +33.5 ps
     - -30.0 to +77.3 ps
     - -29.9 to +54.3 ps
     - -29.9 to +54.3 ps
   * - clock latency at SS, earliest to latest clock pin (skew)
     - 332.0 to 508.0 ps (176.0)
     - not read
     - not read
     - not read
     - 330.8 to 517.4 ps (186.7)

Setup after repair at global route moves by 10 to 20 ps between runs of
the same inputs at 4 and at 14 threads (``tree-levers-1`` +23.2 ps,
``cand-1`` +13.8 ps), so the setup row does not rank the changes. In
``scan-order-1`` the tree stage's repair left 21 scan inputs short of setup
(worst -60.8 ps at ``u_select/g_table[20].port_set[13]/SI``), where the
walk jumps between distant branches; at global route the worst setup
endpoints were ``u_merge/forgotten[57]`` and ``[249]`` again (+3.1 ps and
+4.6 ps on the estimate after hold repair), the paths that limit setup in
every run since ``cts-6``. The logs of the tree stage and global route of
``scan-order-1`` were overwritten by a second start that was stopped at
once; its figures above were read before that, and its database is the
first run's.

Hold report of the tree stage
-----------------------------

``flow/report_hold_buffers.tcl`` (the tree-stage half of ``make
hold-report``) on the tree databases of ``rebuild-1.2`` and ``cand-1``, at
FF on the placement estimate, by the clock branches of launch and capture:

.. list-table::
   :header-rows: 1

   * - launch branch to capture branch
     - ``rebuild-1.2``
     - ``cand-1``
     - ``cand-1``: mean skew, of it nominal, CRPR, need
   * - gated to another gate
     - 1,566
     - 195
     - 53.7, 21.1, 9.8, 15.5 ps
   * - gated to ungated
     - 895
     - 392
     - 40.6, 8.5, 9.2, 11.6 ps
   * - input port to ungated
     - 580
     - 691
     - 47.8, 13.9, 0.0, 35.5 ps
   * - ungated to gated
     - 344
     - 8
     - 44.8, 12.4, 14.5, 3.6 ps
   * - input port to gated
     - 209
     - 143
     - 22.2, -10.5, 0.0, 16.9 ps
   * - ungated to ungated
     - 135
     - 97
     - 46.6, 13.0, 11.7, 12.0 ps
   * - gated to the same gate
     - 3
     - 0
     -
   * - all
     - 3,733
     - 1,526
     -

What still needs buffers after both changes:

- The input ports, 834 of 1,526: the downlink bus into ``u_bus_pipe`` (530
  chains, 38.9 ps needed on average) and the SRS stream into ``u_srs_in``
  (295). These paths have no common clock path to credit. Their skew
  (48.4 ps on the bus, 14.4 ps of it nominal) is the lateness of the bus
  registers' clock against the mean register arrival that the port budgets
  count from; the tree stage delays early port registers only and leaves
  late ones as built (see "Open" in the README).
- Gated to ungated, 392: mostly reads of the register files into the
  banks' flops, where the library hold time averages 25.1 ps (the macro
  inputs need 55 ps); the macros' clock lead keeps them early by design.
- Gated to another gate, 195, with 21.1 ps of nominal skew: paths between
  gates whose subtrees the builder balanced coarsely; CRPR credits 9.8 ps.

Run cand-1: both changes through the detailed route and sign-off
----------------------------------------------------------------

``make gds NUM_CORES=14`` in a clone of 489b487 whose build folder held the
stages of ``rebuild-1.2`` through placement (same content, so make started
at the tree stage), then ``signoff run signoff/sca.toml -D flow=build/flow
-j 12``. Not a release run.

The final layout of ``cand-1`` (``make image`` on ``8_final.odb``):

.. image:: cand_1.png

.. code-block:: text

   7_route 3717.23 s                      0 router violations, 656,634 um
   eco before: slow setup -6.8 ps, hold 22.9 ps; fast hold 3.2 ps
   eco: 1293 port registers of clk within 69.3 ps of the mean at SS (derated) before the swaps, 55.4 ps after; 23 clock drivers tried, 19 kept (window 37 ps)
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
   eco: 0 Vt swaps, 1 cells resized or moved, 5 cells added, 11 nets on them
   eco route: attempt 1 stopped on pins without access point: u_select/g_table\[26\].port_set\[11\]$_DFF_P_/SE
   eco route: attempt 2 stopped on pins without access point: u_merge/g_slot\[1\].low_seed\[10\]$_SDFF_PP0_/SE
   eco route: attempt 3 took 673 s
   eco route: 89034 nets before, 15 routed by the ECO route, 87274 kept with equal wiring, 0 wired before and changed, 0 gone
   eco: 1293 port registers of clk within 55.4 ps of the mean at SS (derated) before the swaps, 42.9 ps after; 4 clock drivers tried, 1 kept (window 37 ps)

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 253 s
           fail opens: 2 of 89034 nets open: clknet_2_1_0_u_product/operand_clk (clkbuf_4_5__f_u_product/operand_clk/A on M1 at 78.552 58.626 um does not reach clkbuf_4_6__f_u_product/operand_clk/A), clknet_4_7__leaf_u_product/operand_clk (u_product/operand_ak_q[27]$_DFF_P_/CLK on M1 at 78.732 59.181 um does not reach u_product/operand_ak_q[22]$_DFF_P_/CLK)
   FAIL  parasitics   0 of 3 items passed, 327 s
   FAIL  slack        34 of 36 items passed, 328 s
           fail hold/func/FF: -0.003099 ns (at least 0), u_product/operand_bk_q[32]$_DFF_P_/QN to u_product/gen_unit[1].real_pair_q[48]$_DFF_P_/D; 2 of 28133 endpoints miss, by 0.003216 ns in all
   FAIL  ir           1 of 2 items passed, 641 s
           fail drop/VSS: 3.4164 % (at most 3), 23.9 mV at macro_clock_buffer_4 (72.333, 102.6)
   FAIL  routing      5 of 6 items passed, 680 s
           fail opens: 2 of 89032 signal nets open: (the same two nets)
   FAIL  clocks       14 of 16 items passed, 1012 s
           fail port_skew/func/TT/clk: 0.04207 ns (at most 0.04069), u_bus_pipe/stage2_q[22]$_DFF_P_/CLK at 0.3265, mean 0.2845; 49 of 1288 port registers over
           fail port_skew/func/FF/clk: 0.045233 ns (at most 0.04069), u_bus_pipe/stage2_q[22]$_DFF_P_/CLK at 0.2736, mean 0.2284; 232 of 1288 port registers over
   PASS  lock, size, structure, placement, design, crossings, bench, equiv, coverage,
         electrical, corners, grid, macros, gatesim, power, drc, rtl, mutants, goals, record
   SIGNOFF FAIL sca (not signed off): 23 passed; failed: routing, ir, lvs, parasitics, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: cell_area_um2=12953.3 wire_length_um=656449 power_mw=104.858 setup_slack_ns=0.011807 hold_slack_ns=-0.003099

.. list-table::
   :header-rows: 1

   * - figure
     - ``rebuild-1.2``
     - ``cand-1``
   * - cells after the ECO (fillers left out)
     - 95,131
     - 92,620
   * - hold buffers after the ECO
     - 4,345
     - 1,838
   * - standard-cell area (macros, taps and fillers left out)
     - 13,213.8 um2
     - 12,953.3 um2
   * - power on the workload at TT
     - 105.11 mW
     - 104.86 mW (per-instance table plus the 14.0 mW stated for the macros)
   * - hold buffers' power; clock tree buffers' power
     - 0.50 mW; 9.02 mW
     - 0.43 mW; 8.96 mW
   * - SLVT share of the standard cells
     - 14.32% (13,081)
     - 15.08% (13,396)
   * - port registers of clk at SS after the last ECO round (flow's measure)
     - 29.4 ps
     - 42.9 ps

The changes give what they were for at the tree stage and global route,
and 1,838 hold buffers after the ECO, but ``cand-1`` misses six sign-off
checks, and some of the misses follow from the changes:

- The port-register window: the moved ungated subtrees leave the late
  port registers later (+54.3 ps at the tree stage), the ECO's swap
  session changed the flavor of 19 and then 1 clock drivers to pull the
  window in, and still read 42.9 ps against the flow's 37 ps window;
  sign-off reads 42.1 ps at TT and 45.2 ps at FF against 40.69 ps, worst
  at the bus pipeline's second stage (``u_bus_pipe/stage2_q[22]``).
  The SLVT share rose to 15.08%, over release 1.2's 14.18%; which repairs
  and swaps added the 315 SLVT cells was not itemized.
- Two clock nets of ``u_product/operand_clk`` are open in the final
  layout, which fails LVS, routing and parasitics, and two hold endpoints
  at FF in the same unit miss by 3.1 ps. The ECO's repair buffered five
  nets for slew, and its route routed 15 nets and found every other net's
  wiring equal to the detailed route's. ``signoff run --only routing``
  with ``-D stage=`` on the databases between: it passes on ``7_route.odb``
  and on ``7_eco.odb`` (after the first round's ECO route) and fails with
  the same two opens on ``7_eco_last.odb``. The last round made Vt swaps
  only (``4 clock drivers tried, 1 kept`` for the port window, ``1 cells
  tried in SLVT, 1 kept`` for setup), changed no cell's footprint or
  place, and routed nothing (``eco route: no net to route``). Which
  change of that round leaves the wires short of the pins was not found
  by these runs.
- VSS drop of 3.42% at ``macro_clock_buffer_4`` near the die's centre,
  against 2.72% on release 1.2. Its cause was not found by these runs.

What it shows
-------------

- Restitching the chains in tree order removes 2,619 of the 4,344 hold
  buffers by itself: the shift paths that needed them now join flops on
  one leaf buffer or on near branches.
- Hanging the ungated subtrees on the gates' tree removes 929 by itself
  and 12 tree buffers (six of them BUFx24 on the ungated trunk), but the
  tree stage's arrival error of the moved buffers (-29.5 to +13.5 ps at
  SS) widens the window of the port registers on the late side (+77.3 ps
  against +62.0 ps before the ECO's port-register swaps).
- Together: 1,659 hold buffers, under this release's target of 2,000,
  with the late side of the port window at +54.3 ps before the ECO.
- Through the detailed route and sign-off (``cand-1``): 1,838 hold buffers,
  2,511 fewer cells and 260 um2 less cell area than ``rebuild-1.2``, 0.25
  mW less power, setup +11.8 ps at SS, and six sign-off checks failing,
  above. The changes stay
  in the flow for release 1.3; the port-register window, the SLVT share,
  the opens and the drop are the work before its run.
