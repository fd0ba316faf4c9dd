Hand-off views of route-7
=========================

``make views -o build/r7/sca/8_final.gds BUILD=build/r7`` wrote the views of
the final database of ``route-7`` (``-o`` keeps make from building the
final database again), each in an OpenROAD session of its own and each
timing model with one corner's libraries only. ``make views-check
BUILD=build/r7`` then read every view back with the tool that a chip team
would use it with (``flow/check_views.py``). The layout is not signed off
(``runs/closure-1.rst``), so these views are for integration trials only.

Its report, with the GDS layer list shortened:

.. code-block:: text

   Read-back of the hand-off views in build/r7/sca/views

   PASS netlist ports
     1057 port bits declared in sca.v
   PASS LEF by OpenROAD read_lef
     macro sca, class BLOCK, 138.672 x 194.130 um
     signal pins 1057, the netlist's 1057 ports, each on its floorplan edge:
       east   M4 241
       north  M5 265
       south  M5 283
       west   M4 268
     supply pin VDD POWER: 7 shapes on M9
     supply pin VSS GROUND: 7 shapes on M9
     obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9 LVTN LVTP SLVTN SLVTP
   PASS netlist by OpenSTA read_verilog and link_design
     linked with the SS libraries: 91533 instances, 1057 ports, 7 register-file macros
     no unlinked instance, no filler, tap or decap cell
   PASS SDC func by OpenSTA read_sdc
     read on the netlist without a warning, self-contained, clocks clk 813.8 ps, hclk 2500 ps
   PASS SDC shift by OpenSTA read_sdc
     read on the netlist without a warning, self-contained, clocks clk 10000 ps, hclk 10000 ps
   PASS SPEF by OpenSTA read_spef
     read on the netlist: every driver with a load is annotated; 2554 drivers without a load have no net in the SPEF
   PASS Liberty slow by OpenSTA read_liberty, budgets against the flat block
     sca_slow/sca read and linked in a top, 1057 signal pins as the netlist
     clk insertion in the model 246.4 to 348.6 ps (rising edge)
     hclk insertion in the model 66.1 to 70.0 ps (rising edge)
     reference register arrival 313.8 ps late, 298.9 ps early (no derate)
   PASS Liberty typical by OpenSTA read_liberty, budgets against the flat block
     sca_typical/sca read and linked in a top, 1057 signal pins as the netlist
     clk insertion in the model 186.1 to 272.8 ps (rising edge)
     hclk insertion in the model 54.3 to 57.5 ps (rising edge)
     reference register arrival 239.9 ps late, 229.4 ps early (no derate)
   PASS Liberty fast by OpenSTA read_liberty, budgets against the flat block
     sca_fast/sca read and linked in a top, 1057 signal pins as the netlist
     clk insertion in the model 153.8 to 230.6 ps (rising edge)
     hclk insertion in the model 47.0 to 49.8 ps (rising edge)
     reference register arrival 197.3 ps late, 189.5 ps early (no derate)
   PASS GDS by KLayout
     top cell sca, 138.672 x 194.130 um at (0, 0), 42 layers
     1439575 instances of 176 cells, 377887 of them filler cells; empty cells: fakeregfile_64x64

   BUDGETS, MODEL AGAINST THE FLAT BLOCK (slack in ps)
   corner   port                       check   flat OCV      flat     model  model-flat  model-OCV
   slow     s_axis_srs_tuser[2]        setup       56.8     104.9     111.8         6.9       55.0
   slow     s_axis_srs_tuser[2]        hold       104.2     143.4     136.9        -6.5       32.7
   slow     cov_tdata[1]               setup      191.8     203.1     203.3         0.2       11.5
   slow     cov_tdata[1]               hold       193.6     204.2     222.5        18.3       28.9
   typical  s_axis_srs_tuser[2]        setup      163.9     200.2     205.0         4.8       41.1
   typical  s_axis_srs_tuser[2]        hold        75.3     105.0     101.1        -4.0       25.7
   typical  cov_tdata[1]               setup      267.5     275.2     275.4         0.2        7.9
   typical  cov_tdata[1]               hold       134.7     142.2     155.0        12.8       20.3
   fast     s_axis_srs_tuser[2]        setup      216.1     246.0     249.3         3.3       33.1
   fast     s_axis_srs_tuser[2]        hold        59.6      83.8      81.4        -2.5       21.8
   fast     cov_tdata[1]               setup      307.7     313.5     313.7         0.2        6.0
   fast     cov_tdata[1]               hold        97.6     103.1     112.9         9.8       15.3
   flat: netlist, SPEF and hand-off SDC without derates, ideal clock edge at clk; flat OCV: the same with the SDC's 5% derates
   model: top with the model, same port delays, drivers and loads; tolerance on model-flat 10 ps for setup, 20 ps for hold

   views: 10 passed, 0 failed

The check was seen to fail on bad inputs on the views of ``route-6``: a
truncated LEF, a netlist with an unknown cell, an SDC that sources an
installed script, a truncated SPEF and GDS, an SDC naming a missing pin, a
model with a syntax error, and the SS model given as the FF model (output
setup 78.0 ps in the model against 315.6 ps flat). On ``route-7`` a first
run found no views at all and failed on all ten (``views: 0 passed, 10
failed``), since the views had not been written yet.

The supply pins are the M9 straps only, as the specification's Power grid
section makes them; the M8 straps belong to the block's mesh.
