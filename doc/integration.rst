Integration notes
=================

``sca`` is a flat ASAP7 hard macro of 138.672 x 194.130 um. The outline has
been fixed since RTL freeze. The baseband chip carries two copies, one for
each 100 MHz carrier, and both are instances of the same views. The copies
share nothing. Each has its own clock, reset, AHB-Lite and supply pins, and
each carries the downlink antenna bus of its own carrier.

Layout figures name the run that made them. They come from the release
build ``release-1.1`` (README, and the run's record) unless a figure names
another run.

Outline and pins
----------------

The views are written in R0 with the origin at the lower left corner of the
die. Signal pins are 0.24 um long at the die edge, on M4 on the west and
east edges and on M5 on the north and south edges. No signal pin uses M6 or
M7, although the floorplan allows them.

.. list-table::
   :header-rows: 1
   :widths: 10 52 10 28

   * - edge
     - ports
     - pins
     - position on release-1.1 (um)
   * - west
     - ``s_axis_srs_*`` spread over the edge in two halves, ``clk`` and
       ``rst_n`` between them
     - 268
     - ``clk`` y = 96.6, ``rst_n`` y = 97.6
   * - east
     - ``s_ahb_*`` below the middle, ``hclk`` in the middle, ``cov_*`` above
     - 241
     - ``hclk`` y = 97.1
   * - north
     - ``dl_in_*``
     - 265
     - x = 114.6 to 137.6
   * - south
     - ``dl_out_*`` under the ``dl_in_*`` pins, ``scan_*`` and ``test_mode``
       at the west end
     - 283
     - bus x = 114.6 to 137.6, scan x = 2.3 to 11.7

Every ``dl_out_*`` pin lies at the same x as the ``dl_in_*`` pin of the same
bit, so the chip can route the antenna bus straight through the block. The
LEF blocks M1 to M9 over the whole outline, so the chip routes over the block
on no layer and meets it only at its pins.

Power
-----

``VDD`` and ``VSS`` are the M9 straps of the block's mesh. There are seven of
each, 1.6 um wide at a pitch of 21.6 um, every ``VDD`` strap 0.4 um east of a
``VSS`` strap, and they run from y = 1.071 to 193.059 um. The M8 straps under
them belong to the block's mesh and carry no pin, so the chip's grid lands
on the M9 straps.

The block takes 3% of the supply per rail as its share of the static IR drop,
which is 21 mV at 0.7 V. The share is measured from the M9 pins at the typical
corner, with the power of the sustained workload. The specification's
requirements assume 2 mW per register-file macro. Our analysis is stricter,
because it counts the register file's own Liberty power on its two clock pins
and adds the specified 2 mW on top. Up to release 1.3 both pins switch in
every cycle (about 6.7 mW a macro at 1228.8 MHz). From release 1.4 each pin
has a clock gate under the bank's read or write enable, so it switches only
in the cycles that read or write, and the seven macros take 35.1 mW on the
workload in release-1.6 (Liberty and the specified 2 mW each) instead of
61.4 mW in release-1.3. The chip's drop down to the M9
pins adds to the block's share, so the chip's grid must stay within the rest
of the chip's budget.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.6
   * - static drop on the worse rail
     - 2.72% (19.0 mV), release-1.3
     - 1.68% (11.7 mV), release-1.6
   * - power on the sustained workload at TT
     - 104.2 mW, release-1.3
     - 78.2 mW, release-1.6

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 8 26 20 18 18

   * - clock
     - edge
     - frequency
     - uncertainty in the block's SDC (setup, hold)
     - insertion at SS (min to max)
     - insertion at FF (min to max)
   * - ``clk``
     - west
     - 1228.8 MHz (813.8 ps)
     - 25 ps, 8 ps
     - 349.9 to 428.3 ps
     - 205.6 to 270.6 ps
   * - ``hclk``
     - east
     - 400 MHz (2.5 ns), asynchronous to ``clk``
     - 75 ps, 8 ps
     - 119.8 to 121.6 ps
     - 67.7 to 69.6 ps

Both clocks run at 100 MHz in scan shift. Every crossing between them is
inside the block, so the chip needs no relation between the two. The
insertion is counted from the clock pin to the register clock pins (``make
design-report`` on ``release-1.1``, extracted, midpoint of early and late
arrival), and the timing models carry it as the minimum and maximum clock tree path of each
clock pin. The chip should reach the ``clk`` and ``hclk`` pins earlier than
its own registers by the block's mean insertion, so that the registers on
both sides of a port are clocked together, as the port budgets assume.

Resets
------

``rst_n`` resets the core. It is asserted asynchronously and is synchronized
inside the block in both clock domains, so the chip times it as an
asynchronous input. It must be held low for at least 16 ``clk`` cycles with
``clk`` and ``hclk`` running. After its release the block clears its banks,
sets INIT_DONE in STATUS at the 66th ``clk`` edge, accepts a readout request
from the 68th edge and an SRS beat from the 71st.

``s_ahb_hresetn`` resets the AHB-Lite slave only. It is released
synchronously to ``hclk``, as AHB-Lite defines it, and must be sampled low on
at least two ``hclk`` edges with ``clk`` running. While it is low,
``s_ahb_hreadyout`` is high and ``s_ahb_hresp`` is low through a
combinational path from the pin.

Shorter reset pulses can make the core serve the last register access again.
No port accepts a transfer while the logic behind it is in reset. The
downlink bus has no reset and runs through both resets.

Port budgets
------------

The specification's budgets count from the mean clock arrival at the block's
port registers. The block is timed with a BUFx2_ASAP7_75t_L driving each
input and 5 fF on each output, and the minimum outside delay is 0 on every
port.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - outside delay, each way
   * - SRS input (``s_axis_srs_*``)
     - west
     - ``clk``
     - 300 ps
   * - covariance readout (``cov_*``)
     - east
     - ``clk``
     - 360 ps
   * - downlink bus (``dl_in_*``, ``dl_out_*``)
     - north, south
     - ``clk``
     - 400 ps
   * - AHB-Lite (``s_ahb_*``)
     - east
     - ``hclk``
     - 1.1 ns
   * - scan (``scan_*``, ``test_mode``), shift mode
     - south, west end
     - ``clk`` and ``hclk`` at 100 MHz
     - 4 ns

Downlink bus
------------

``dl_out_data``, ``dl_out_valid`` and ``dl_out_side`` equal ``dl_in_data``,
``dl_in_valid`` and ``dl_in_side`` of exactly two ``clk`` cycles earlier,
because the front end aligns antenna timing on this latency. The two register
stages have no reset, so the outputs are unknown for the first two cycles after
power-up. In shift mode the bus registers are on the scan chains and the
outputs show chain data.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
hold the ``clk`` flops and chain 7 the ``hclk`` flops. They shift at 100 MHz
while ``scan_en`` and ``test_mode`` are high. Every flop is a scan flop with
an inverted output, so a chain with an odd number of flops returns its data
inverted. ``scan_out`` is low while ``scan_en`` is low, and ``test_mode``
opens every clock gate. In functional mode the chip holds ``scan_en`` and
``test_mode`` low. The register-file contents are not on the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length (flops)
   * - 0 to 6
     - ``clk``
     - 1,958 or 1,959 (13,708 in all)
   * - 7
     - ``hclk``
     - 28

Two copies
----------

Each copy decodes a 4 KB AHB-Lite window (``s_ahb_haddr[11:2]``), so the
chip gives each its own slot. The ID register reads 0x5CA00103 in both, and
software tells them apart by address. Each copy keeps its own IR-drop share
from its own M9 pins.

Hand-off views
--------------

``make views`` writes the views from the final database, each in a session
of its own, and ``make views-check`` reads each one back with the tool that
a chip team uses it with and writes ``check_views.txt`` beside them.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - file
     - view
     - use and read-back
   * - ``sca.gds``
     - layout
     - Chip stream-out and DRC, read by KLayout. It is a copy of the final
       GDS. It holds the filler cells that the flow places, and no metal
       fill, because the flow has no fill step. The register file
       ``fakeregfile_64x64`` is an empty cell, because the kit ships no
       layout for it.
   * - ``sca.lef``
     - abstract
     - Chip floorplan, placement and routing, read by OpenROAD
       ``read_lef``. It holds the pins, the M9 supply pins and an
       obstruction over the outline on every layer the block uses.
   * - ``sca_slow.lib``, ``sca_typical.lib``, ``sca_fast.lib``
     - timing models at SS, TT and FF
     - Chip timing, read by OpenSTA ``read_liberty``.
   * - ``sca.v``
     - final netlist
     - Chip netlist simulation and flat timing, read by OpenSTA
       ``read_verilog`` and linked with the kit's libraries. Tap and filler
       cells are left out.
   * - ``sca.spef``
     - extracted parasitics
     - Flat timing with ``sca.v``, read by OpenSTA ``read_spef``.
   * - ``sca_func.sdc``, ``sca_shift.sdc``
     - constraints by mode
     - Flat timing of ``sca.v`` with ``sca.spef``, read by OpenSTA
       ``read_sdc``. The timing tool writes them, with every port delay
       referred to the clock pin of the register nearest the mean arrival,
       so they source no script.

Timing models
~~~~~~~~~~~~~

Each model comes from a session with only its own corner's libraries, from
the functional SDC and the extracted parasitics. It carries:

- setup and hold constraints from each data input to ``clk`` or ``hclk``, as
  tables over the transition at that input
- clock-to-output delays and output transitions against the output load, as
  a late arc and, for each edge, an early arc
- a combinational arc from ``s_ahb_hresetn`` to ``s_ahb_hreadyout`` and
  ``s_ahb_hresp`` over the input transition and the output load, also late
  and early
- the insertion of ``clk`` and ``hclk`` as minimum and maximum clock tree
  paths
- the pin capacitances, and ``VDD`` and ``VSS`` as supply pins

The chip times each data input at the transition that its own driver gives
at the pin. ``write_timing_model`` takes every arc from a data input at one
transition set on that input, and it sets the port loads aside while it
works. The specified BUFx2_ASAP7_75t_L would then see only the block's own
pin and give too sharp an edge, so the model SDC keeps no
``set_driving_cell``. We write the model once for each transition of the
kit's constraint tables (5, 10, 20, 40, 80, 160 and 320 ps) and merge the
arcs from the data inputs into tables over that transition. The other arcs
come from the 5 ps model. Over the whole range they moved by 0.3 ps at most
(SS, views-dev run on release 1.3's database).

``write_timing_model`` gives every arc to an output the late path only. We
add an early arc for each edge, which is the late table moved by the early
minus the late path delay at the block's own output load (the SDC's 5 fF)
and a 5 ps input transition. OpenSTA keeps both arcs and times setup on the
later and hold on the earlier. The early arcs keep the late output
transitions.

The seven writes make a model session take 140 to 160 s on 4 threads,
against about 45 s for a session with one write (views-dev run on release
1.3's database).

At the budget ports the models now follow flat timing without derates. The
table gives model minus flat slack in ps, before from ``make views-check`` on
release 1.3's views and after from the views-dev run on the same database.
A positive figure means the model is optimistic.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - corner
     - ``s_axis_srs_tuser[1]`` setup
     - ``s_axis_srs_tuser[1]`` hold
     - ``cov_tdata[7]`` setup
     - ``cov_tdata[7]`` hold
   * - SS
     - 10.0 before, 0.2 after
     - -8.0 before, 0.3 after
     - 0.2 before, 0.2 after
     - 20.1 before, -0.2 after
   * - TT
     - 5.9 before, 0.1 after
     - -5.7 before, 0.2 after
     - 0.2 before, 0.2 after
     - 14.0 before, -0.2 after
   * - FF
     - 3.8 before, 0.0 after
     - -3.9 before, 0.1 after
     - 0.2 before, 0.2 after
     - 10.5 before, -0.2 after

It leaves out:

- OCV. The models carry no derate, so the chip applies its own to them. On
  the views of release-1.1 the block's 5% derate took 57.2 ps of setup slack
  from an SRS input at SS that the model does not show.
- The drivers of the clock pins. The models assume an ideal edge at ``clk``
  and ``hclk``. The SDC's BUFx2_ASAP7_75t_L on ``clk`` would have added about
  58 ps at SS and 24 ps at FF to every arc (route-7), and the chip's own driver takes
  its place.
- The net behind an input. The model starts each input net with an ideal
  edge at the pin, and the chip's driver sees the net only as a lumped
  capacitance. On a long net part of the wire delay is then counted twice.
  At ``scan_in[5]``, whose net holds 18 fF, the model read up to 9.5 ps more
  hold slack and 8.8 ps less setup slack than flat timing (SS and TT,
  views-dev run on release 1.3's database).
- Scan shift. The models are in functional mode, so ``scan_en``,
  ``test_mode`` and ``scan_out`` have no arcs. Shift timing uses the netlist
  with ``sca_shift.sdc``.
- The exceptions inside the block. The arcs of ``rst_n`` to ``clk`` and
  ``hclk`` come from the block's wire bound on its synchronizer input, and
  the chip can leave them untimed like any asynchronous reset.
- Pins without a path. The unused inputs (``s_ahb_haddr[1:0]``,
  ``s_ahb_hsize``, ``s_ahb_htrans[0]``, ``s_ahb_hwdata[31:2]``) and the bits
  of ``s_ahb_hrdata`` that every register reads as a constant have no arcs.
- Power. The models carry no leakage or internal power. Their cell area is
  the sum of the cell areas, so the outline comes from the LEF.

