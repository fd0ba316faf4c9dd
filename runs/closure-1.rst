Timing closure of the routed layout
===================================

``route-6`` ended in SIGNOFF OPEN with setup at SS, hold at TT and FF,
bus-input slew, one clock buffer's fanout and IR drop open (``signoff-2``).
This record covers the measurements taken on ``route-6``, the causes found
in them, the fixes put into the flow, and the runs that followed. Every
figure names the run that made it.

Estimate against extraction
---------------------------

Global route estimated setup at -8.0 ps and extraction found -55.1 ps, so the
estimate was light. ``flow/report_estimate.tcl`` times the routed netlist of
``route-6`` twice, once on the global-route estimate kept in the database and
once on its extracted parasitics, and compares the slack of the endpoints
that are worst on the extraction (run ``estimate-6``).

.. list-table::
   :header-rows: 1

   * - corner and check
     - endpoints
     - estimate minus extraction, mean
     - median
     - 90%
     - worst
   * - SS setup
     - worst 50
     - +28.2 ps
     - +27.9 ps
     - +39.4 ps
     - +61.6 ps
   * - SS setup
     - worst 300
     - +1.5 ps
     - -1.1 ps
     - +29.1 ps
     - +64.1 ps
   * - TT hold
     - worst 50
     - +1.1 ps
     - +0.7 ps
     - +5.1 ps
     - +6.8 ps
   * - FF hold
     - worst 50
     - +0.9 ps
     - +0.7 ps
     - +4.0 ps
     - +7.0 ps

On the same netlist the estimate reads -26.8 ps at SS and the extraction
-55.1 ps. Over the worst 300 endpoints the estimate is right on average, but
the worst 50 are the paths it misses by most, about 28 ps. They start at x1
scan flops that drive long nets (``u_srs_in/beat_data[116]``, 25.6 fF at
331 ps of slew, into nine loads of the row DFT), where the routed wire is
longer and slower than the estimate's tree. Hold is about 1 ps light on
average and 7 ps at worst.

The flow's own extraction after the route had read 8 ps better than
sign-off, because the technology LEF gives the cuts no resistance. The
platform's RC file sets them, and the extraction now runs after it. With it,
the extraction of ``route-6`` gave -55.1 ps at SS, -3.2 ps at TT and -6.8 ps at
FF hold and 72 slew violations, the same as sign-off.

What follows for the flow:

- Repair at global route aims 30 ps above zero for setup (``SETUP_MARGIN``)
  and 7 ps for hold (``HOLD_MARGIN``), the 90th percentile of the worst 50.
- ``repair_design`` at global route keeps 20% slew and load margins, so that
  x1 drivers are sized or buffered off long nets.
- What is left after the route is repaired on extracted parasitics by the ECO
  stage.

Hold buffers
------------

``make hold-report`` (``flow/report_hold_buffers.tcl``) traces every chain of
hold buffers to the worst hold path through it, at the fast corner. On
``route-6`` the tree stage had added 5,535 buffers and global route 813
(6,348 in 4,075 chains).

.. list-table::
   :header-rows: 1

   * - launch branch to capture branch
     - buffers
     - mean skew
     - of it nominal
     - CRPR
   * - gated to another gate
     - 2,339 (37%)
     - 40.0 ps
     - 6.6 ps
     - 17.2 ps
   * - ungated to gated
     - 1,722 (27%)
     - 43.2 ps
     - 11.4 ps
     - 0.0 ps
   * - input port to gated
     - 947 (15%)
     - 28.7 ps
     - -4.5 ps
     - 0.0 ps
   * - gated to ungated
     - 493 (8%)
     - 24.8 ps
     - -6.3 ps
     - 2.9 ps
   * - ungated to ungated
     - 440 (7%)
     - 25.7 ps
     - -4.4 ps
     - 11.3 ps
   * - input port to ungated
     - 397 (6%)
     - 47.9 ps
     - 14.8 ps
     - 0.0 ps

By pin, 56% of the buffers sit on scan inputs, 39% on D pins and 4% on macro
inputs. The mean skew on these paths is 37.7 ps, of which only 5.1 ps is
nominal imbalance and 32.6 ps the spread between early and late arrival over
an insertion of about 240 ps at FF, less 8.6 ps of CRPR. Balancing the tree
to zero nominal skew would remove about 13% of the buffers; 69% go only if
launch and capture shared more of their clock path. The cause lies in the
tree's shape: the tree builder puts the 128 clock gates on one tree
(``clk``, "for macros") and the 3,793 ungated flops on another
(``clk_regs``), which part at the clock port, so a path from an ungated flop
to a gated one gets no CRPR at all. The macros' clock lead does not add hold
buffers; the 281 on macro inputs come from the register file's 55 ps hold
time.

A tree with a common trunk for gated and ungated sinks, and scan chains
ordered by clock gate, are the fixes that this points to. Neither has been
tried, so the hold buffers stay at about 6% of the cells.

Changes ahead of route-7
------------------------

Each change below comes from a cause named above or in ``signoff-2``:

- The outline is fixed at 138.672 x 194.130 um in the floorplan script, as the
  locked limits now hold it.
- Bus registers are placed by script (``flow/bus_place.tcl``): stage 1 under
  the north pins and stage 2 over the south pins, each in line with its own
  pin and neighbouring bits on successive rows. The scan stage orders its
  chains on the same locations.
- The tree builds clusters of at most 20 sinks, and the tree stage fails on
  any clock net over the SDC's fanout limit of 24. On the tree of ``route-6``
  this check finds the net of ``clkbuf_4_5_0_u_merge/output_clk`` with 25
  loads; the H-tree had left the merge's output clock unclustered.
- The tree stage, global route and the ECO load SS, TT and FF, so that hold
  at TT is repaired too. After each repair, cells that repair left alone are
  locked while the new and resized cells are legalized, and hold is repaired
  after setup's placement changes. On ``route-6`` the legalization after
  repair moved every one of 93,689 cells (1,763 um in all), and setup went
  from +4.9 to -26.8 ps and hold from +5.0 to -10.3 ps on the estimate.
- Repair at global route aims 30 ps above zero for setup and 7 ps for hold,
  with 20% slew and load margins in ``repair_design``.
- The macro grid's M5 straps over the register files are at a 1.08 um pitch
  instead of 2.16 um.
- The flow's extraction sets the via resistances, and the final report times
  all three corners.
- A post-route ECO stage (``flow/eco.tcl``, ``make eco``) repairs on the
  extracted parasitics of the routed database and routes again only the nets
  of changed cells and of the cells beside them.

Bus registers at the edges
--------------------------

The first two tries of the bus placement did not reach a detailed route.

``route-7a`` (registers in 16 rows, 93% of their band): the placement stage
took 28 minutes instead of 4, with 1,017 slew violations to repair against
600. The scan chains had been ordered on the rough placement, in which both
stages sat together, so each chain hop ran 190 um from one edge to the other.
Ordering the chains on the bus locations brought the stage back to 262 s.

``route-7b`` (registers at 40% of a 16 um band): global route ended with 2,421
overflows after 50 extra iterations, every one of them in the north bus band
(837 horizontal, 1,584 vertical). The band held cells at 80% of its area,
among them 1,304 buffers: the bus inputs have a minimum input delay of 0 at
the mean clock arrival, so with the registers beside their pins each input
needed four to five BUFx2 hold buffers, where the placer's long wires had
given that delay before. ``route-7c`` spreads the registers to a quarter of
their band and allows the kit's delay cells (HB1xp67 to HB4xp67), which the
platform bars with the other xp cells, for hold repair.
