Detailed route at the pin face of covariance bank 2
===================================================

The first runs through ``make cts route`` used the database of
``placement-2`` (RTL before the packed arrays) with 8 threads and the
machine to themselves.

``cts-2`` repeated ``cts-1`` to the tenth of a picosecond (port registers
-27.5 to +10.6 ps at SS, macro clock lead 33.7 to 69.6 ps) in 619 s.

``route-2`` stopped at the setup floor of global route:

.. code-block:: text

   Total          3739657       1152688           30.82%             0 /  0 /  0
   u_srs_in/merge_pending[14]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1151.9 1203.6  -51.7 (VIOLATED)
   Error: route.tcl, 52 route: setup WNS -51.7 ps at global route

The four worst paths all started at ``s_axis_srs_tuser[0]``, whose input
buffer drives 14 loads and a long wire to a fanout buffer (146 ps in one
stage). Repair at global route is there for such nets, so the floor was moved
behind it. ``route-3`` then reached -5.5 ps setup and -0.8 ps hold after
repair (92,819 cells, 816,888 um of global wire, no overflow), and detailed
routing stopped in its first pass:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_cov_bank\[2\].u_bank/macro_data\[0\]
     in worker of routeBox ( 103740 79800 ) ( 107730 83790 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_cov_bank\[2\].r1_data\[10\] ...
   [ERROR DRT-0255] Maze Route cannot find path of net u_cov_bank\[2\].u_bank/issue_read_address\[2\] ...
   [ERROR DRT-0255] Maze Route cannot find path of net u_cov_bank\[2\].u_bank/u_ram/_0_ ...
       Completing 20% with 0 violations.
       elapsed time = 00:04:48, memory = 19289.10 (MB).

All four workers lie on the west face of covariance bank 2 (x = 105.3 um),
where its pins are. Two causes were found there:

- The floorplan script spread the 265 bus pins from the west edge of
  column B, not from the east region as the specification's floorplan says.
  About 90 of the bus wires then ran down over bank 2 and its pin face.
- Synthesis gives each macro one tie cell for its 64 write-mask pins, and
  that net (``u_ram/_0_``) ran along the whole pin face on M3.

The bus pins now start east of column B and its halo, the floorplan check
fails a bus pin over column B, and every tied pin gets a tie cell of its own
(``repair_tie_fanout``, 448 TIEHI and 96 TIELO cells). Both went into the
rebuild with the new RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-3``
   * - global route overflow
     - 0
   * - setup / hold after repair at global route
     - -5.5 ps / -0.8 ps
   * - run time to the failure
     - 2,502 s
   * - router memory at 20% of the first pass
     - 19.3 GB
