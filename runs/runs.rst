Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - sizing K = 4
     - placement
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 112,195 cells, die 160.7 x 224.9 um
     - sizing
   * - placement-1 (K = 3)
     - placement
     - -340.4
     - -775.8
     - not run
     - not run
     - not run
     - 88,698 cells, die 143.9 x 201.4 um
     - placement, sizing
   * - placement-2 (K = 3)
     - placement
     - +6.3
     - 0.0
     - not run
     - not run
     - not run
     - 83,995 cells, die 138.9 x 194.4 um, 52.9%
     - placement
   * - function-1
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - verification, readout-starvation
   * - function-2 (frozen RTL)
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 bench runs, 99.32% of lines, mutants 27 of 30 and 20 of 20
     - verification
   * - cts-1 (placement-2)
     - clock tree
     - +5.3
     - 0.0
     - +0.8 at FF
     - not run
     - not run
     - 2,355 hold buffers added
     - cts-route
   * - route-1 (placement before placement-2)
     - global route; detailed route stopped
     - -18.5
     - -86.2
     - -1.3 at FF
     - 0
     - not run
     - 856,056 um of wire
     - cts-route
   * - logic-1 (placement-2)
     - netlist checks on the placed database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 203 of 14,047 registers unmatched to the RTL
     - rtl-match
   * - logic-2 (synthesis of the frozen RTL)
     - netlist checks on the floorplan database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - RTL comparison passes, 49 points on random cycles
     - rtl-match
   * - cts-2, route-2, route-3 (placement-2, through make)
     - detailed route, failed in its first pass
     - -5.5 at global route
     - not read
     - -0.8 at global route
     - 0
     - 4 unroutable nets (DRT-0255)
     - 92,819 cells
     - route-pin-face
   * - placement-3 (frozen RTL, new pins and ties)
     - placement
     - +7.3
     - 0.0
     - not run
     - not run
     - not run
     - die 138.7 x 194.1 um, 53.2%
     - layout-3
   * - cts-3 (placement-3)
     - clock tree
     - +5.0
     - 0.0
     - +5.0 at FF
     - not run
     - not run
     - 91,953 cells, 4,570 hold buffers
     - layout-3
   * - logic-3 (cts-3)
     - netlist checks on the tree database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - size, structure, crossings, equivalence, RTL and gate-level bench pass
     - rtl-match
   * - route-4 (cts-3)
     - detailed route, ended in its third pass
     - -7.6 at global route
     - not read
     - -9.9 at global route
     - 0
     - 13,792 violations at 90% of the third pass
     - 92,551 cells, 802,960 um of global wire
     - layout-3
   * - placement-4, cts-4 (frozen RTL, rebuilt on a new machine)
     - clock tree
     - +5.1
     - 0.0
     - +5.0 at FF
     - not run
     - not run
     - 84,328 placed cells, 4,784 hold buffers
     - layout-4
   * - route-5a (cts-4, the reserve of route-4)
     - global route and repair
     - -12.3 after repair
     - not read
     - +1.2 after repair
     - 0
     - not routed
     - M2 and M3 held 56% of the demand, 805,193 um of global wire
     - layout-4
   * - route-5 (cts-4, more M2 and M3 reserve)
     - detailed route, stopped after five passes
     - -8.0 at global route
     - -36.8 at global route
     - -3.2 at global route
     - 0
     - 10,940 router violations, all on the macro pin faces
     - 92,524 cells
     - layout-4
   * - placement-5, cts-5, route-6 (macro pins on the M4 tracks)
     - GDS
     - -55.1 (extracted, SS)
     - -756.5
     - -6.8 at FF, -3.2 at TT
     - 0
     - 0 router violations; DRC and LVS pass
     - 93,689 cells, 657,347 um of wire
     - layout-4, signoff-1
   * - function-3, function-4
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - verification, signoff-1
   * - signoff-1, signoff-2 (route-6)
     - every check; signoff-2 in one run, SIGNOFF OPEN
     - -55.1
     - -756.5
     - -6.8
     - n/a
     - pass
     - IR drop 3.11% / 3.20%
     - signoff-1
   * - estimate-6 (route-6)
     - timing of the routed netlist on the estimate and on extraction
     - -26.8 estimate, -55.1 extracted
     - n/a
     - -10.3 / -6.8 at FF
     - n/a
     - n/a
     - worst 50 setup endpoints 28.2 ps optimistic on the estimate
     - closure-1
   * - hold-report-6 (route-6)
     - hold buffer trace at FF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,348 hold buffers, 69% from launch and capture on separate tree branches
     - closure-1
   * - eco-1 (route-6)
     - ECO repair and detailed route, stopped by the router
     - -55.1 before, +3.8 after repair
     - n/a
     - -6.8 before, +3.0 after repair
     - n/a
     - 3,168, 2,481 and 909 violations in three passes, then DRT-1231
     - 269 cells added, 521 nets routed again
     - closure-1
   * - route-7a
     - placement, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - placement 28 minutes, scan chains across the die
     - closure-1
   * - route-7b
     - global route, failed
     - n/a
     - n/a
     - n/a
     - 2,421
     - n/a
     - north bus band at 80% of its area, 1,304 buffers
     - closure-1
   * - repeat-1
     - synthesis and placement in two clones, repeated
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - placement equal at 2 and 4 threads; synthesis order follows the environment
     - closure-1
   * - route-7 (route-7c among the bus placements; placement, tree, global and detailed route)
     - GDS, without the ECO
     - -30.9 (extracted, SS)
     - -289.0
     - +7.8 at TT, -4.5 at FF
     - 0
     - 0 router violations after seven passes
     - 84,448 placed cells, 91,526 routed, 662,901 um of wire
     - closure-1
   * - eco-7 (route-7)
     - ECO repair and detailed route, stopped by the router
     - +5.3 after repair, on the ECO's own timing before routing
     - n/a
     - +3.1 after repair, on the ECO's own timing before routing
     - n/a
     - 2,900, 1,728 and 807 violations, then DRT-1231
     - 23 cells added, 717 nets routed again
     - closure-1
   * - signoff-3 (route-7)
     - every check, SIGNOFF OPEN
     - -30.9
     - -289.0
     - -5.1 at FF, TT met
     - n/a
     - pass
     - IR drop 2.70% / 2.72%, 10 slew pins
     - closure-1
   * - views-7 (route-7)
     - hand-off views and their read-back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10 of 10 views read back; models within 7 ps (setup) and 18 ps (hold) of the flat block
     - views-route-7
   * - signoff-3b (route-7)
     - slack, electrical, ir and clocks on the updated pending rows
     - -30.9
     - -289.0
     - -5.1 at FF
     - n/a
     - n/a
     - three checks open under their rows, IR passes
     - closure-1
   * - bus-sdf-7 (route-7)
     - bus latency in Icarus with SDF at SS on the bus cone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - latency 2 passes, 503 cycles; outputs 521 to 627 ps after the port clock edge
     - closure-1
   * - eco-7b (route-7)
     - ECO Vt swaps (swap session), no route
     - -0.3 at SS
     - -0.3
     - +0.1 at FF
     - n/a
     - not routed
     - 4 slew drivers, 3 clock drivers and 5 clock drivers for hold in SLVT
     - closure-1
   * - eco-7c (route-7)
     - ECO repair session, no route
     - +11.9 at SS
     - 0.0
     - +3.1 at FF
     - n/a
     - not routed
     - 4 more Vt swaps, 2 hold buffers
     - closure-1
   * - eco-7d (route-7)
     - ECO swap session with the port window narrowed to 25 ps, no route
     - -0.3 at SS
     - -0.3
     - +0.1 at FF
     - n/a
     - not routed
     - port registers of clk 31.8 to 24.3 ps from the mean (SS, derated), 1 clock driver in SLVT
     - closure-1
   * - eco-rel (release-1.0)
     - ECO on the release build's route; repair session stopped on RSZ-0074 (a4fbf0e), then swap, repair and second route (9a2e3d1)
     - -3.6 before, +11.3 after repair
     - 0.0 after repair
     - +1.1 before, +3.1 after repair, at FF
     - n/a
     - 20,775, 1,898, 1,048, 6, 0 violations; 0 left
     - 7 Vt swaps in the swap session, 5 slew buffers, 2 hold buffers; 89,813 nets routed from their guides
     - release-1.0
   * - release-1.0
     - make signoff from a clean checkout, GDS and every check; SIGNOFF FAIL
     - +10.3
     - 0.0
     - +3.3 at FF
     - 0
     - DRC and LVS pass
     - 95,144 cells; port registers 45.4 ps at SS and clock-pin slew 63.3 ps at TT open
     - release-1.0
   * - signoff-4 (release-1.0)
     - every check with --record, from the working checkout; SIGNOFF FAIL on clocks alone
     - +10.3
     - 0.0
     - +3.3 at FF
     - 0
     - DRC and LVS pass
     - lock passes; figures recorded in signoff.csv
     - release-1.0
   * - eco-8a (release-1.0)
     - ECO swap session with the port registers found from the ports' fan-in and fan-out, no route
     - +11.3 at SS after the swaps
     - 0.0
     - +2.0 at FF
     - n/a
     - not routed
     - 1,294 port registers; worst 58.2 to 36.6 ps (SS, derated), 15 clock drivers in SLVT; south edge +35.7 ps in the design report
     - release-1.1
   * - eco-8b (release-1.0)
     - ECO repair session with the move of a tree buffer to its sinks, no route
     - +11.3 at SS
     - 0.0
     - +3.1 at FF
     - n/a
     - not routed
     - u_product leaf buffer moved 60.9 um; placement estimate of its sinks' TT slew 82.9 to 16.5 ps
     - release-1.1
   * - repeat-2 (release-1.1)
     - synthesis to detailed route again in another folder, against release-1.0
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router violations in both
     - databases equal through the tree; global route equal in cells, nets and guides; extraction of the route equal
     - release-1.1
   * - eco-8c (release-1.1)
     - swap session on the ECO's routed database with its extraction, no route
     - +12.6 at SS
     - 0.0
     - -1.9 to +0.7 at FF
     - n/a
     - not routed
     - 1 capture clock driver in SLVT
     - release-1.1
   * - release-1.1 (first verdict)
     - make signoff from a clean checkout; SIGNOFF FAIL on one hold endpoint at FF
     - +12.6
     - 0.0
     - -1.9 at FF
     - 0
     - DRC and LVS pass
     - clocks pass: port registers 35.2 ps at SS, clock-pin slew within 60 ps at TT
     - release-1.1
   * - release-1.1 (second verdict)
     - the same run after the last swap session; SIGNOFF FAIL on LVS and DRC against a GDS that make had not written again
     - +12.6
     - 0.0
     - +0.7 at FF
     - 0
     - LVS and DRC fail on 2 cells that differ between the GDS and the database
     - GDS rule fixed in 6b7431e
     - release-1.1
   * - release-1.1
     - the same run after the last swap session and the GDS rule; SIGNOFF PASS
     - +12.6
     - 0.0
     - +0.7 at FF
     - 0
     - DRC and LVS pass
     - 95,143 cells, SLVT 14.04%; every check passes
     - release-1.1
   * - signoff-5 (release-1.1)
     - signoff run --release on the release build, from the working checkout; SIGNOFF PASS
     - +12.6
     - 0.0
     - +0.7 at FF
     - 0
     - DRC and LVS pass
     - lock and record pass; same figures as release-1.1
     - release-1.1
   * - function-5 (frozen RTL, new machine)
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16 of 16 bench items, 99.32% of lines, 98.88% of branches, mutants 27 of 30 and 20 of 20
     - verification
   * - hold-bad (release-1.1b databases)
     - make hold-report on two bad inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fails on a placed database and on a cut hold buffer, passes on the tree database
     - verification
   * - release-1.1b
     - make signoff from a clean checkout of c9f9fe7 on a new machine, stopped in the ECO route after its first pass (20,980 violations, as in release-1.1)
     - -3.6 at SS before the ECO, +11.3 after its swaps
     - -3.6 before the ECO
     - +3.1 at FF after the ECO repair session
     - 0
     - 0 router violations in the detailed route
     - figures of release-1.1 through the ECO sessions; no verdict
     - release-1.1b
   * - cts-6 (release-1.1b placement)
     - tree with leaf buffers moved to their sinks, global route
     - +10.2 at global route
     - 0.0
     - +7.0 at FF at global route
     - 0
     - not routed
     - worst clock-pin slew at TT 59.0 ps on the estimate, against 83.6
     - cts-6
   * - trunk-1 (release-1.1b placement)
     - tree alone, with and without -no_insertion_delay, no repair
     - n/a
     - n/a
     - -70.5 against -121.4 at FF before repair
     - n/a
     - not routed
     - one tree for all 3,921 sinks quadruples the hold TNS
     - cts-6
   * - eco-route-0 (the flow's example design)
     - ECO route probes on a routed database: every guide kept, only the unrouted nets guided, and the same with non-default rules set aside
     - n/a
     - n/a
     - n/a
     - n/a
     - 0, stuck at 4 to 39 on M1, 0
     - the third way keeps the wiring of every routed net (397 of 397)
     - eco-route
   * - eco-route-1 (release-1.1b ECO database)
     - ECO route of the changed nets alone, 8 threads
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router violations (129 after the first pass)
     - 15 nets routed, 89,797 kept with equal wiring, 2,818 s (first attempt stopped on DRT-1231 after 1,122 s)
     - eco-route
   * - eco-route-1-last
     - extraction, last round's swap and repair sessions, no route
     - +11.3 at SS
     - 0.0
     - -2.4 at FF before the swaps, +0.2 after, +3.2 after two hold buffers (ECO's own timing)
     - n/a
     - not routed
     - worst register clock-pin slew 44.9 ps
     - eco-route
   * - leaf-1 (27ed8cd, stages of release-1.1b through placement)
     - tree with the leaf-buffer move in the flow, global route, detailed route stopped in its second pass
     - +10.2 at global route
     - 0.0
     - +7.0 at FF at global route
     - 0
     - 21,060 router violations after the first pass, then stopped
     - figures of cts-6 at 14 threads: 12 buffers moved, 3,733 and 611 hold buffers, 820,345 um
     - cts-6
   * - eco-route-2 (eco-route-1-last's repair database)
     - last round's route of the changed nets, 14 threads, extraction and readout
     - +11.3 at SS
     - 0.0
     - +3.2 at FF, +9.1 at TT, +13.3 at SS (ECO's own timing)
     - n/a
     - 0 router violations (20 after the first pass)
     - 4 nets routed, 89,810 kept with equal wiring, 1,720 s; not signed off
     - eco-route
   * - drc-box-1 (release-1.1b routed database)
     - router's own checker on the routed database read back, a box around net3400 and the whole die in 70 tiles
     - n/a
     - n/a
     - n/a
     - n/a
     - 10 in the box (the same on the ECO database), 1,086 on 341 nets over the die
     - violations that the route had not reported, on wires read back
     - eco-route
   * - release-1.2 (a8c8ba5, one make signoff from a fresh clone)
     - GDS, signoff run, project checks and views; SIGNOFF PASS
     - +10.5 at SS
     - 0.0
     - +3.1 at FF, +7.2 at TT, +14.7 at SS
     - 0
     - DRC and LVS pass, 0 router violations, 656,354 um
     - 95,137 cells, SLVT 14.18%, 12 leaf buffers moved in the tree stage, ECO Vt swaps only, no net to route; 4 h 55 min
     - release-1.2
   * - signoff-6 (release-1.2)
     - signoff run --release on the release build; SIGNOFF PASS
     - +10.5 at SS
     - 0.0
     - +3.1 at FF
     - 0
     - DRC and LVS pass
     - lock and record pass; same figures as release-1.2
     - release-1.2
   * - vt-13 (release-1.2 routed database and extraction)
     - ECO swap session with a 13 ps setup margin for Vt swaps, no repair, route or sign-off
     - +13.6 at SS (ECO's own timing)
     - 0.0
     - +3.1 at FF, +7.2 at TT, +14.7 at SS (ECO's own timing)
     - n/a
     - not routed
     - 7 cells kept in SLVT against 6 at 10 ps; not in the flow
     - release-1.2
   * - rebuild-1.2 (a8c8ba5 on a 15-core AMD EPYC machine, make final)
     - final database, no GDS or sign-off
     - +14.8 at SS (last ECO round's own timing; not signed off)
     - 0.0
     - +3.7 at FF, +10.7 at TT, +12.2 at SS (last ECO round's own timing); the first round added one hold buffer
     - 0
     - 0 router violations, 656,111 um; ECO route of 3 nets on the second attempt (first stopped on a pin without access point)
     - 95,131 cells; detailed route 3,356 s
     - power-breakdown
   * - power-rebuild-1.2 (rebuild-1.2)
     - signoff run --only power, and the breakdown by class
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 105.11 mW; register files 47.4 mW by Liberty (46.3 of it clock pins) and 14.0 mW stated; clock tree 9.0, flops 14.6, inverters on flop outputs 2.2, hold buffers 0.5
     - power-breakdown
   * - inverter-1 (876112f, every register keeps its inverted value)
     - synthesis to global route, stopped on overflow; equiv and rtl on the placed database
     - not judged
     - not judged
     - 2,590 hold buffers in the tree stage
     - 8, at the bus pipeline under the dl_in pins
     - not routed
     - 82,996 synthesized cells, 81,881 placed, SLVT 15.6%; rtl fails (12,269 of 13,230 registers differ), equiv passes
     - flop-inverters
   * - polarity-1 (876112f, polarity chosen by each register's neighbours)
     - synthesis to global route; equiv and rtl on the floorplan database
     - +19.2 at global route
     - 0.0
     - 3,743 and 831 hold buffers
     - 0
     - not routed, 802,983 um at global route
     - 80,316 synthesized cells, 12,584.5 um2, 79,662 placed, SLVT 16.6%; rtl stops: a [[retimed]] name matches no RTL register; equiv passes
     - flop-inverters
   * - polarity-2 (polarity-1 with registers named from the elaborated RTL)
     - synthesis and floorplan; equiv and rtl on the floorplan database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,734 registers inverted; rtl stops: 'u_cov_bank[1].u_bank.sum_read_valid' matches no register of the RTL; not in the flow
     - flop-inverters
   * - scan-order-1 (rebuild-1.2 placement, chains in tree order)
     - tree stage and global route, 4 threads
     - -10.0 after setup repair at global route
     - not read
     - 1,612 and 113 hold buffers
     - 0
     - not routed, 821,901 um at global route
     - 21 scan inputs under setup after the tree stage's repair (worst -60.8)
     - tree-levers
   * - rehang-1 (rebuild-1.2 placement, ungated subtrees on the gates' tree)
     - tree stage and global route, 4 threads
     - +26.7 at global route
     - not read
     - 2,662 and 753 hold buffers
     - 0
     - not routed, 820,486 um at global route
     - 16 buffers moved, 12 tree buffers removed; port registers to +77.3 ps at SS after the tree
     - tree-levers
   * - tree-levers-1 (both changes)
     - tree stage and global route, 4 threads
     - +23.2 at global route
     - not read
     - 1,526 and 133 hold buffers
     - 0
     - not routed, 822,042 um at global route
     - port registers to +54.3 ps at SS after the tree
     - tree-levers
   * - cand-1 (489b487 from rebuild-1.2's placement, both tree changes)
     - GDS and signoff run; SIGNOFF FAIL (routing, ir, lvs, parasitics, slack, clocks)
     - +11.8 at SS
     - 0.0
     - -3.1 at FF (2 endpoints in u_product)
     - 0
     - 2 clock nets open in u_product, 0 router violations, 656,449 um; DRC passes
     - 92,620 cells, 1,838 hold buffers, 12,953.3 um2, 104.86 mW, SLVT 15.08%, port skew 42.1 ps at TT and 45.2 at FF, VSS drop 3.42%
     - tree-levers
   * - routing-cand-1 (cand-1's databases between the stages)
     - signoff run --only routing with -D stage on 7_route, 7_eco and 7_eco_last
     - n/a
     - n/a
     - n/a
     - n/a
     - opens: none on 7_route and 7_eco, the two clock nets on 7_eco_last
     - the last ECO round made Vt swaps only and routed nothing
     - tree-levers
   * - vt-probe-1 (cand-1's first ECO database and extraction)
     - OpenSTA read, no change
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,103 SLVT data cells, 10,690 of them with 40 ps of setup slack or more
     - vt-recovery
   * - vt-recovery-1 to vt-recovery-4 (swap session on the same database)
     - ECO swap session alone
     - +10.4 (run 2), +11.8 (run 4) at SS after the swaps
     - 0.0
     - +3.2 at FF, unchanged
     - n/a
     - n/a
     - run 4 (72ff3ce): 10,695 SLVT cells to LVT, SLVT cells 13,395 -> 2,700; run 1 put whole tiers back, run 3 stopped
     - vt-recovery
   * - eco-wires-1, eco-wires-2 (cand-1's ECO databases)
     - OpenDB read; repair session of 72ff3ce on the last round's swap database
     - n/a
     - n/a
     - n/a
     - n/a
     - the two clock nets lose their wires in both rounds' repair sessions; the new session names them for the route
     - cause of cand-1's open nets
     - vt-recovery
   * - pol-synth-1 (make synth FLOP_POLARITY=1, the committed polarity scripts)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 81,068 cells, 12,651.5 um2; 3,734 registers keep the inverted value
     - flop-inverters
   * - vt-power-before, vt-power-after (cand-1's 7_eco.odb; vt-recovery-4's database)
     - signoff run --only power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 104.86 mW before, 104.20 mW after the Vt recovery
     - vt-recovery
   * - release-1.3 (make signoff NUM_CORES=14 from a fresh clone of 72ff3ce)
     - GDS, signoff run, project checks and views, 2 h 15 min; SIGNOFF FAIL on record alone (cell area 2.1% under the record)
     - +10.2 at SS
     - 0.0
     - +3.3 at FF
     - 0
     - 0 router violations, 656,431 um; DRC, LVS, routing pass
     - 92,487 cells, 1,719 hold buffers, 12,943 um2, 104.2 mW, SLVT 2.90%; views-check fails on the slow model (10.0 ps setup, 20.1 ps hold against the flat block)
     - release-1.3
   * - record-1.3 (signoff run --only placement --record on release-1.3's build)
     - record renewed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cell area 13,215.5 -> 12,943 um2 in runs/signoff.csv (d8a8a91)
     - release-1.3
   * - signoff-7 (signoff run --release from d8a8a91 on release-1.3's build)
     - every check
     - +10.2 at SS
     - 0.0
     - +3.3 at FF
     - 0
     - as release-1.3
     - SIGNOFF PASS, 29 passed
     - release-1.3
   * - bus-sdf-13 (make bus-sim-sdf on release-1.3's build)
     - netlist simulation with SS delays on the bus cone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bus latency 2: PASS, 503 cycles of 265 bits
     - release-1.3
   * - views-dev (flow/views.tcl with the models over the input transition and early output arcs, on release-1.3's database)
     - hand-off views and their read-back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - make views-check: 10 passed, 0 failed; model minus flat slack within 0.3 ps at both budget ports (was 10.0 ps setup and 20.1 ps hold at SS)
     - integration notes, Timing models
   * - eco1-dev-1 (flow/eco1_gates.tcl on release-1.3's final database, one tap for both gates of a macro)
     - gate stage; stopped on its own check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - a tap that a gate visited lost its wires and was not among the changed nets (clknet_2_1_0_clk_regs)
     - eco-1
   * - eco1-dev-2 (a tap for each gate, corrected over three passes)
     - gate stage, route of the changed nets with their neighbours' guides cleared
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped on DRT-1231 after 1,856 s (490, 20 violations), peak 28.3 GB
     - estimated leads 20.3 to 76.9 ps at SS (late)
     - eco-1
   * - eco-held-0 (held route on the flow's example design gcd, three buffers added)
     - held route of the changed nets
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 violations; 6 nets routed, 428 kept exactly (first tries: router crash on stored access points, held wires lost)
     - n/a
     - eco-1
   * - eco1-dev-3 (the best of four passes; gates made at the top of the hierarchy)
     - gate stage, held route, swap and repair, fill, GDS
     - +10.2 at SS (flow's sessions)
     - 0.0
     - +3.1 at FF (flow's sessions)
     - n/a
     - held route 420 s, 44 nets routed, 87,119 kept, 0 violations, peak 11.9 GB
     - 2,411 STA-1650 warnings: the gates' pins were left out of the parasitics; frozen passes, 77.8 mW on those parasitics
     - eco-1
   * - eco1-dev-4 (the gates in the wrapper's module)
     - gate stage, held route, repair, fill, GDS; sign-off stopped after LVS
     - +10.2 at SS (flow's sessions)
     - 0.0
     - -18.0 at FF before repair, +3.0 after 69 hold buffers
     - n/a
     - LVS: one short, net2872 into the read gate of u_cov_bank[0]
     - leads after routing 11.6 to 45.7 ps at SS and 0.6 to 29.1 ps at FF
     - eco-1
   * - eco1-dev-5 (the gate stage of eco1-dev-4, the held route of d8d0b1b, make eco1-gds)
     - sign-off of sca_eco1
     - +10.2 at SS
     - 0.0
     - +2.3 at FF
     - n/a
     - routing check 112 violations (corner spacing, end of line), DRC 35 markers; LVS short net2872 on the read gate's M2 pin; 31 SE pins at up to 1.04 ns of slew behind an HB3xp67 fanout buffer
     - SIGNOFF FAIL, 25 passed; 77.87 mW, IR 1.68%, port registers 40.0 ps, 99 cells added, 7 removed
     - release-1.4, eco-1
   * - release-1.4a, release-1.4b, release-1.4c (make signoff NUM_CORES=14 from fresh clones of 1227bcd, f5fdc55, 96cdb5a)
     - stopped in placement or the clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - each stopped to take in a change before the ECO part began
     - release-1.4
   * - eco1-dev-6 (the gate stage of eco1-dev-4, the held route of 007d7fb, make eco1-gds with the repair of f812881)
     - sign-off of sca_eco1 with --record
     - +10.2 at SS
     - 0.0
     - +2.2 at FF
     - n/a
     - LVS passes; DRC 33 markers (corner spacing, M4 and M5 spacing); routing check killed for memory; 25 SE pins at 0.37 ns of slew at SS
     - SIGNOFF FAIL, 26 passed; 77.87 mW, IR 1.68%, port registers 39.9 ps, 101 cells added, 7 removed; first sca_eco1 figures in runs/signoff.csv; views-check 10 passed
     - release-1.4, eco-1
   * - release-1.4 (make signoff NUM_CORES=14 from a fresh clone of 76ede29)
     - release 1.3 rebuilt, ECO 1 to GDS, signoff run for both levels; the project's checks and views still running at the record
     - +7.3 at SS (sca_eco1), +11.2 (sca)
     - 0.0
     - +3.1 at FF (sca_eco1), +4.7 (sca)
     - 0
     - sca_eco1: LVS 3 shorts, DRC and routing spacing, 30 SE pins over the slew limit
     - SIGNOFF PASS sca (28 passed, 104.24 mW); SIGNOFF FAIL sca_eco1 (24 passed, 77.95 mW)
     - release-1.4
   * - release-1.5a (make gds NUM_CORES=14 from a fresh clone of 70dc33f)
     - tree stage, stopped on its fanout check (25 loads)
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - not judged
     - release-1.5
   * - release-1.5 (the same folder, make gds at fce06ae from the tree stage; signoff run --record at 8bf695f)
     - sign-off of sca with --record
     - +11.5 at SS
     - 0.0
     - +3.2 at FF
     - 0
     - DRC and LVS pass; routing 0; electrical:port_buffers fails on scan_in[7]
     - SIGNOFF FAIL, 26 passed; 77.79 mW; figures in runs/signoff.csv
     - release-1.5
   * - release-1.5b (the same folder, make gds at 17eeef8 from the ECO sessions; make signoff at d613348)
     - sign-off of sca; the project's checks stopped
     - +11.5 at SS
     - 0.0
     - +3.2 at FF
     - 0
     - DRC and LVS pass; routing 4 end-of-line violations on M4 (port buffer net against a held wire)
     - SIGNOFF FAIL, 27 passed; 77.80 mW; best layout of release 1.5
     - release-1.5
   * - release-1.5c (the same folder, make gds at ec107c9 from the ECO sessions; make signoff at b441ec8)
     - sign-off of sca and the project's checks
     - +11.5 at SS
     - 0.0
     - +3.2 at FF
     - 0
     - LVS passes; routing 43 violations, DRC 3 markers of M3.S.6 (373 held nets routed again)
     - SIGNOFF FAIL, 26 passed; 77.80 mW, IR 1.67%; the release of nets is reverted
     - release-1.5
   * - release-1.6a (make gds NUM_CORES=14 from a fresh clone of 270062c; make signoff at 83c47b6)
     - sign-off of sca and the project's checks
     - +14.0 at SS
     - 0.0
     - +3.1 at FF
     - 0
     - LVS passes; routing 4 corner-spacing violations on M2 and M3, DRC 1 marker of M3.S.6, all between held-route wires and held wires
     - SIGNOFF FAIL, 26 passed; 78.23 mW, IR 1.68%, 89,279 cells; views-check 10 passed
     - release-1.6
   * - release-1.6 (the same folder, make signoff at 0d4812e from the ECO sessions; signoff run at eaf1133)
     - sign-off of sca and the project's checks
     - +14.0 at SS
     - 0.0
     - +3.1 at FF
     - 0
     - DRC, LVS and routing pass; ECO route by the attempt without held wiring (18 nets, 718 s)
     - SIGNOFF FAIL, 27 passed, on the stale pending row only; SIGNOFF PASS (28 passed) at eaf1133; 78.23 mW
     - release-1.6
