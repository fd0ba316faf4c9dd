Inverters on flop outputs
=========================

Every register maps to DFFHQN, whose scan twin SDFH the scan stage puts in
its place, and both have an inverted output alone. Yosys's flop mapping
keeps each register's value in the flop and puts an inverter behind QN;
ABC folds that inverter into the logic that the register drives where it
can. This record finds what the inverters that remain drive, and measures
two ways of keeping the inverted value in the flop instead.

What the inverters drive
------------------------

Read on the power-grid database of ``rebuild-1.2`` (the synthesized
netlist as placed before scan; one-off script, not in the flow), for each
inverter whose input is a flop's QN, by the kinds of its loads: flop D
pins, macro pins, clock-gate enables, block ports, and logic in the flop's
own module or in another module.

.. list-table::
   :header-rows: 1

   * - the inverter drives
     - inverters
     - why it stands
   * - logic in the register's own module only
     - 3,747
     - ABC maps that logic with the inverter in front; it stays whichever
       polarity the flop keeps, unless the logic is mapped again
   * - logic in other modules (through a module port), with or without
       own-module logic
     - 1,410
     - synthesis keeps the module boundary, so no inverter folds across it
   * - D pins of other flops, with or without other loads
     - 2,505
     - a flop's D takes the value as it is; nothing folds between two flops
   * - block ports
     - 416
     - the port takes the value as it is
   * - macro pins alone
     - 91
     - the macro takes the value as it is
   * - clock-gate enables, with or without other loads
     - 35
     - the gate takes the enable as it is
   * - nothing
     - 6
     - left by the mapping, removed later by repair
   * - total, of 13,741 flops
     - 8,210
     -

After scan, repair and the ECO, 7,713 such inverters remain on the final
database (2.2 mW, 343 um2, ``runs/power-breakdown.rst``).

Run inverter-1: every register keeps its inverted value
--------------------------------------------------------

A flop map (``DFF_MAP_FILE``) that puts the inverter in front of D for
every register, so that QN gives every register's value. Synthesis, then
the flow through global route, from a clone of 876112f, 2 and 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rebuild-1.2``
     - ``inverter-1``
   * - synthesized cells, area
     - 85,195, 12,837.3 um2
     - 82,996, 12,811.7 um2
   * - INVx1 (LVT) after synthesis
     - 12,671
     - 9,364
   * - buffers after synthesis (BUFx2 and BUFx3)
     - 4,608
     - 5,132
   * - placed cells, SLVT share
     - 84,373, 14.5%
     - 81,881, 15.6%
   * - hold buffers, tree stage
     - 3,733
     - 2,590
   * - global route
     - 0 overflow
     - 8 overflow, stopped

Inverters in front of D now stood where D came straight from another flop
(1,994), from a module input (523) or from logic that ABC did not fold
(932), and synthesis put 524 more BUFx2 and BUFx3 on the loads that the
inverters had driven. Global route overflowed by one track in 8
places, all at the bus pipeline under the ``dl_in`` pins at the top edge
(``GRT-0116``, ``net:u_bus_pipe/...``, ``net:dl_in_data[...]``), where the
inverters that the map puts between the ports and the first stage and
between the two stages added cells to the densest part of the die. The
comparison with the RTL (``signoff run --only equiv,rtl`` on the placed
database) failed, as it must: ``12269 of 13230 registers' next states
differ from the RTL``; the comparison with the synthesized netlist passed.

Run polarity-1: the polarity of each register chosen by its neighbours
-----------------------------------------------------------------------

A step in synthesis, between the legalization of the flops and their
mapping, chooses for each register which value the flop keeps. It counts
an inverter for a register keeping its value where Q goes to a module
port, a macro or a clock-gate pin; for a register keeping its inverted
value where D comes from a module input or a macro; and for two flops
joined Q to D that keep the same polarity. Flops joined Q to D take
alternate polarities, the cheaper of the two (or keeping every value, on a
tie) is taken for each group, and the registers chosen are mapped with the
inverter in front of D. The scripts are ``flow/synth.tcl`` (a wrapper
around the flow's synthesis script), ``flow/dff_map.v`` (the flop map) and
``flow/flop_polarity.py`` (the choice); ``make synth FLOP_POLARITY=1`` runs
them, and the flow leaves them out (``FLOP_POLARITY`` is 0), for the reason
below. The committed scripts are those of ``polarity-2``, which names the
registers from the elaborated RTL; ``pol-synth-1`` ran ``make synth
FLOP_POLARITY=1`` with them: 81,068 synthesized cells, 12,651.5 um2, and
``polarity: 13741 flops, 3734 keep the inverted value; inverters at ports,
macros, gates and between flops: 5082 with every value kept, 125 as chosen;
75 chosen flops keep their value because their register is not found by
name in the RTL``.

.. code-block:: text

   polarity: 13741 flops, 3809 keep the inverted value; inverters at ports, macros, gates and between flops: 5082 with every value kept, 43 as chosen

.. list-table::
   :header-rows: 1

   * - figure
     - ``rebuild-1.2``
     - ``polarity-1``
   * - synthesized cells, area
     - 85,195, 12,837.3 um2
     - 80,316, 12,584.5 um2
   * - INVx1 (LVT and SLVT) after synthesis
     - 12,993
     - 8,097
   * - placed cells, SLVT share
     - 84,373, 14.5%
     - 79,662, 16.6%
   * - hold buffers, tree stage and global route
     - 3,733 and 611
     - 3,743 and 831
   * - setup at SS after repair at global route
     - +10.2 ps
     - +19.2 ps
   * - global route wire, overflow
     - 820,345 um, 0
     - 802,983 um, 0

It removes 4,879 synthesized cells and 253 um2, and 2.1% of the wire, with
the tree of release 1.2; it adds 230 hold buffers, and the placement's
share of SLVT cells rises from 14.5% to 16.6%, over release 1.2's 14.18%
at sign-off, which this release must not pass.

The comparison with the RTL
---------------------------

The 3,809 registers must stand in the configuration as [[retimed]], by
their names in the RTL, so that the comparison with the RTL does not
match their next state. The comparison with the synthesized netlist passes
with them (``PASS equiv 6 of 6 items``, polarity-1 and polarity-2, on the
floorplan database). The RTL names were taken in two ways, each run
with ``signoff run --only equiv,rtl`` on the floorplan database:

- from the flop's name in synthesis: ``[[retimed]] registers:
  'u_cov_bank[1].u_bank.rd_data_valid' matches no register of the RTL``.
  Synthesis names the flop after the output port that the register drives
  (``assign rd_data_valid = sum_read_valid``, ``rtl/sca_acc_bank.sv``);
- from the RTL as elaborated before synthesis, where the frontend names
  each register's flop ``$driver$NAME`` (``polarity-2``: 3,734 named, 75
  registers of two-dimensional arrays not found and kept): ``'u_cov_bank[1].u_bank.sum_read_valid'
  matches no register of the RTL``. The name for bank 0 was taken; the
  name that the comparison gives the register of bank 1 is not known.

So the comparison with the RTL cannot be kept passing with these
registers inverted, and the step is not in the flow. What is left open:
naming the registers as the comparison names them, or choosing only
registers whose names the comparison is seen to take; and keeping the
SLVT share within release 1.2's.
