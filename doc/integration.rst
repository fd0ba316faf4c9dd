Integration notes
=================

The baseband chip carries two copies of ``sca``, one for each 100 MHz
carrier. The copies share nothing. Each is a flat hard macro with its signal
pins on M4 and M5 and its supply pins on M9.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - requirement
   * - ``clk``
     - west
     - 1228.8 MHz (813.8 ps). It must run while either reset is asserted.
   * - ``hclk``
     - east
     - 400 MHz, asynchronous to ``clk``. It must run while either reset is
       asserted.
   * - ``rst_n``
     - west
     - Asserted asynchronously, low for at least 16 ``clk`` cycles.
   * - ``s_ahb_hresetn``
     - east
     - Released synchronously to ``hclk`` as AHB-Lite defines it, and sampled
       low on at least two ``hclk`` edges.

Shorter reset pulses can make the core serve the last register access again.
After ``rst_n`` rises the block clears its banks for 64 cycles and shows
INIT_DONE in STATUS, and only then accepts SRS vectors and readout requests.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's port
registers. The block is timed with a BUFx2_ASAP7_75t_L driving each input and
a load of 5 fF on each output.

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

The downlink bus pins lie in the same order on the north and south edges, so
the chip can route the antenna bus straight through the block. They span the
east region, from x = 114.6 to 137.7 um on the frozen outline of 138.672 x
194.130 um, clear of the macros. Its latency is
exactly two ``clk`` cycles and it has no reset, so it carries traffic while
the core is in reset.

Power
-----

``VDD`` and ``VSS`` are M9 straps of the block's mesh. The block's own static
drop is budgeted at 3% per rail from those pins, with 2 mW added for each
macro on top of its Liberty power. The chip's drop to the pins adds to it, so
the chip must keep its share below the rest of its own budget.

Test
----

Eight scan chains shift at 100 MHz with ``scan_en`` and ``test_mode`` high:
chains 0 to 6 on ``clk`` and chain 7 on ``hclk``. Every flop is a scan flop
with an inverted output, so each chain inverts once per flop. ``scan_out`` is
low while ``scan_en`` is low. ``test_mode`` opens every clock gate.

Hand-off views
--------------

The GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF and SDC are
built by the flow once the layout is routed. The layout has been taken to
placement so far (run records in ``runs/``), so none of these views exists
yet.
