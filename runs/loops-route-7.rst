Per-bank loop report, route-7
=============================

This report was written by ``make loops`` (``flow/report_loops.tcl``) on the
final database of ``route-7`` with its extracted parasitics, at SS with the
5% OCV derate of the functional constraints. The layout is that of the flow
at commit e63fa89, routed without the ECO (``runs/closure-1.rst``). Each
bank's loop is the worst of the path from its register file's read data to
the first pipeline register R1, and of the path from R1 through the
forwarding select and the adder (the saturating add for power) back to R1.
The full report, with every cell on each bank's worst paths, is
``reports/loops.txt`` and ``reports/loop_paths.txt`` in the build folder.

.. code-block:: text

   Accumulator loop slack at SS with 5% OCV
   database: build/r7/sca/8_final.odb
   parasitics: extracted, build/r7/sca/8_final.spef
   constraints: flow/sca_func.sdc, clock tree built, propagated clocks
   libraries: LIB_FILES (SS, 0.63 V, 100 C)
   cells count every instance on the path, launching and capturing register included
   SLVT cells are those whose master ends in _SL, and the summary counts them on the bank's worst path

   bank                    macro to R1     R1 to R1   loop slack   SLVT
   u_cov_bank[0].u_bank          175.4        329.6        175.4      6
   u_cov_bank[1].u_bank          190.5        331.2        190.5      8
   u_cov_bank[2].u_bank          185.0        334.0        185.0      6
   u_pwr_bank[0].u_bank          123.1        303.5        123.1      6
   u_pwr_bank[1].u_bank          169.9        314.8        169.9      5
   u_pwr_bank[2].u_bank          173.1        283.4        173.1      4
   u_pwr_bank[3].u_bank          158.1        305.0        158.1      4

SLVT cells on each bank's worst paths, by instance and cell, from the same
report:

.. code-block:: text

   bank                   path         instance                                           SLVT cell                delay (ps)
   u_cov_bank[0].u_bank   macro to R1  u_cov_bank[0].u_bank/_2132_                        OR4x1_ASAP7_75t_SL         39.4
   u_cov_bank[0].u_bank   macro to R1  u_cov_bank[0].u_bank/_2144_                        OR5x1_ASAP7_75t_SL         38.0
   u_cov_bank[0].u_bank   macro to R1  u_cov_bank[0].u_bank/_2153_                        OA211x2_ASAP7_75t_SL       44.8
   u_cov_bank[0].u_bank   macro to R1  u_cov_bank[0].u_bank/_2198_                        OA211x2_ASAP7_75t_SL       39.8
   u_cov_bank[0].u_bank   macro to R1  u_cov_bank[0].u_bank/_2229_                        OA21x2_ASAP7_75t_SL        27.6
   u_cov_bank[0].u_bank   macro to R1  u_cov_bank[0].u_bank/_2233_                        XOR2x2_ASAP7_75t_SL        31.5
   u_cov_bank[0].u_bank   R1 to R1     u_cov_bank[0].u_bank/_2132_                        OR4x1_ASAP7_75t_SL         39.4
   u_cov_bank[0].u_bank   R1 to R1     u_cov_bank[0].u_bank/_2144_                        OR5x1_ASAP7_75t_SL         38.0
   u_cov_bank[0].u_bank   R1 to R1     u_cov_bank[0].u_bank/_2153_                        OA211x2_ASAP7_75t_SL       44.8
   u_cov_bank[0].u_bank   R1 to R1     u_cov_bank[0].u_bank/_2198_                        OA211x2_ASAP7_75t_SL       39.8
   u_cov_bank[0].u_bank   R1 to R1     u_cov_bank[0].u_bank/_2229_                        OA21x2_ASAP7_75t_SL        27.6
   u_cov_bank[0].u_bank   R1 to R1     u_cov_bank[0].u_bank/_2233_                        XOR2x2_ASAP7_75t_SL        31.5
   u_cov_bank[1].u_bank   macro to R1  u_cov_bank[1].u_bank/_1518_                        OA222x2_ASAP7_75t_SL       41.0
   u_cov_bank[1].u_bank   macro to R1  u_cov_bank[1].u_bank/_2156_                        XNOR2x2_ASAP7_75t_SL       43.6
   u_cov_bank[1].u_bank   macro to R1  u_cov_bank[1].u_bank/_2161_                        OR4x1_ASAP7_75t_SL         52.3
   u_cov_bank[1].u_bank   macro to R1  u_cov_bank[1].u_bank/_2196_                        OR4x1_ASAP7_75t_SL         40.1
   u_cov_bank[1].u_bank   macro to R1  u_cov_bank[1].u_bank/_2197_                        OA211x2_ASAP7_75t_SL       40.4
   u_cov_bank[1].u_bank   macro to R1  u_cov_bank[1].u_bank/_2198_                        OA211x2_ASAP7_75t_SL       46.9
   u_cov_bank[1].u_bank   macro to R1  u_cov_bank[1].u_bank/_2229_                        OA21x2_ASAP7_75t_SL        26.4
   u_cov_bank[1].u_bank   macro to R1  u_cov_bank[1].u_bank/_2233_                        XOR2x2_ASAP7_75t_SL        31.0
   u_cov_bank[1].u_bank   R1 to R1     u_cov_bank[1].u_bank/_1526_                        OAI22x1_ASAP7_75t_SL       18.3
   u_cov_bank[1].u_bank   R1 to R1     u_cov_bank[1].u_bank/_2160_                        XNOR2x2_ASAP7_75t_SL       48.2
   u_cov_bank[1].u_bank   R1 to R1     u_cov_bank[1].u_bank/_2161_                        OR4x1_ASAP7_75t_SL         53.0
   u_cov_bank[1].u_bank   R1 to R1     u_cov_bank[1].u_bank/_2196_                        OR4x1_ASAP7_75t_SL         40.1
   u_cov_bank[1].u_bank   R1 to R1     u_cov_bank[1].u_bank/_2197_                        OA211x2_ASAP7_75t_SL       40.4
   u_cov_bank[1].u_bank   R1 to R1     u_cov_bank[1].u_bank/_2198_                        OA211x2_ASAP7_75t_SL       46.9
   u_cov_bank[1].u_bank   R1 to R1     u_cov_bank[1].u_bank/_2229_                        OA21x2_ASAP7_75t_SL        26.4
   u_cov_bank[1].u_bank   R1 to R1     u_cov_bank[1].u_bank/_2233_                        XOR2x2_ASAP7_75t_SL        31.0
   u_cov_bank[2].u_bank   macro to R1  u_cov_bank[2].u_bank/_2132_                        OR4x1_ASAP7_75t_SL         39.7
   u_cov_bank[2].u_bank   macro to R1  u_cov_bank[2].u_bank/_2144_                        OR5x1_ASAP7_75t_SL         37.5
   u_cov_bank[2].u_bank   macro to R1  u_cov_bank[2].u_bank/_2153_                        OA211x2_ASAP7_75t_SL       46.4
   u_cov_bank[2].u_bank   macro to R1  u_cov_bank[2].u_bank/_2198_                        OA211x2_ASAP7_75t_SL       38.1
   u_cov_bank[2].u_bank   macro to R1  u_cov_bank[2].u_bank/_2229_                        OA21x2_ASAP7_75t_SL        26.1
   u_cov_bank[2].u_bank   macro to R1  u_cov_bank[2].u_bank/_2233_                        XOR2x2_ASAP7_75t_SL        31.3
   u_cov_bank[2].u_bank   R1 to R1     u_cov_bank[2].u_bank/_2132_                        OR4x1_ASAP7_75t_SL         39.7
   u_cov_bank[2].u_bank   R1 to R1     u_cov_bank[2].u_bank/_2144_                        OR5x1_ASAP7_75t_SL         37.5
   u_cov_bank[2].u_bank   R1 to R1     u_cov_bank[2].u_bank/_2153_                        OA211x2_ASAP7_75t_SL       46.4
   u_cov_bank[2].u_bank   R1 to R1     u_cov_bank[2].u_bank/_2198_                        OA211x2_ASAP7_75t_SL       38.1
   u_cov_bank[2].u_bank   R1 to R1     u_cov_bank[2].u_bank/_2229_                        OA21x2_ASAP7_75t_SL        26.1
   u_cov_bank[2].u_bank   R1 to R1     u_cov_bank[2].u_bank/_2233_                        XOR2x2_ASAP7_75t_SL        31.3
   u_pwr_bank[0].u_bank   macro to R1  u_pwr_bank[0].u_bank/_2098_                        OR4x2_ASAP7_75t_SL         54.2
   u_pwr_bank[0].u_bank   macro to R1  u_pwr_bank[0].u_bank/_2105_                        AO211x2_ASAP7_75t_SL       25.8
   u_pwr_bank[0].u_bank   macro to R1  u_pwr_bank[0].u_bank/_2106_                        AO31x2_ASAP7_75t_SL        24.1
   u_pwr_bank[0].u_bank   macro to R1  u_pwr_bank[0].u_bank/_2112_                        OA21x2_ASAP7_75t_SL        60.3
   u_pwr_bank[0].u_bank   macro to R1  u_pwr_bank[0].u_bank/_2113_                        INVx4_ASAP7_75t_SL         20.9
   u_pwr_bank[0].u_bank   macro to R1  u_pwr_bank[0].u_bank/_2191_                        AO31x2_ASAP7_75t_SL        41.0
   u_pwr_bank[0].u_bank   R1 to R1     u_pwr_bank[0].u_bank/_2104_                        OR4x1_ASAP7_75t_SL         37.4
   u_pwr_bank[0].u_bank   R1 to R1     u_pwr_bank[0].u_bank/_2105_                        AO211x2_ASAP7_75t_SL       24.7
   u_pwr_bank[0].u_bank   R1 to R1     u_pwr_bank[0].u_bank/_2106_                        AO31x2_ASAP7_75t_SL        24.1
   u_pwr_bank[0].u_bank   R1 to R1     u_pwr_bank[0].u_bank/_2112_                        OA21x2_ASAP7_75t_SL        60.3
   u_pwr_bank[0].u_bank   R1 to R1     u_pwr_bank[0].u_bank/_2113_                        INVx4_ASAP7_75t_SL         20.9
   u_pwr_bank[0].u_bank   R1 to R1     u_pwr_bank[0].u_bank/_2191_                        AO31x2_ASAP7_75t_SL        41.0
   u_pwr_bank[1].u_bank   macro to R1  u_pwr_bank[1].u_bank/_1942_                        AO211x2_ASAP7_75t_SL       37.3
   u_pwr_bank[1].u_bank   macro to R1  u_pwr_bank[1].u_bank/_1943_                        AO31x2_ASAP7_75t_SL        25.3
   u_pwr_bank[1].u_bank   macro to R1  u_pwr_bank[1].u_bank/_1949_                        OA21x2_ASAP7_75t_SL        71.0
   u_pwr_bank[1].u_bank   macro to R1  u_pwr_bank[1].u_bank/_1950_                        INVx2_ASAP7_75t_SL         23.8
   u_pwr_bank[1].u_bank   macro to R1  u_pwr_bank[1].u_bank/_2032_                        OR3x1_ASAP7_75t_SL         45.9
   u_pwr_bank[1].u_bank   R1 to R1     u_pwr_bank[1].u_bank/_1478_                        OA222x2_ASAP7_75t_SL       54.2
   u_pwr_bank[1].u_bank   R1 to R1     u_pwr_bank[1].u_bank/_2391_                        XNOR2x2_ASAP7_75t_SL       47.1
   u_pwr_bank[1].u_bank   R1 to R1     u_pwr_bank[1].u_bank/_2399_                        AND3x1_ASAP7_75t_SL        40.3
   u_pwr_bank[1].u_bank   R1 to R1     u_pwr_bank[1].u_bank/_2447_                        AND2x2_ASAP7_75t_SL        20.1
   u_pwr_bank[1].u_bank   R1 to R1     u_pwr_bank[1].u_bank/_2456_                        AOI221x1_ASAP7_75t_SL      52.5
   u_pwr_bank[2].u_bank   macro to R1  u_pwr_bank[2].u_bank/_2428_                        AOI211x1_ASAP7_75t_SL      21.7
   u_pwr_bank[2].u_bank   macro to R1  u_pwr_bank[2].u_bank/_2437_                        OA211x2_ASAP7_75t_SL       30.7
   u_pwr_bank[2].u_bank   macro to R1  u_pwr_bank[2].u_bank/_2438_                        OR2x2_ASAP7_75t_SL         22.3
   u_pwr_bank[2].u_bank   macro to R1  u_pwr_bank[2].u_bank/_2456_                        AOI221x1_ASAP7_75t_SL      56.1
   u_pwr_bank[2].u_bank   R1 to R1     u_pwr_bank[2].u_bank/_2428_                        AOI211x1_ASAP7_75t_SL      20.7
   u_pwr_bank[2].u_bank   R1 to R1     u_pwr_bank[2].u_bank/_2437_                        OA211x2_ASAP7_75t_SL       30.7
   u_pwr_bank[2].u_bank   R1 to R1     u_pwr_bank[2].u_bank/_2438_                        OR2x2_ASAP7_75t_SL         22.3
   u_pwr_bank[2].u_bank   R1 to R1     u_pwr_bank[2].u_bank/_2456_                        AOI221x1_ASAP7_75t_SL      56.1
   u_pwr_bank[3].u_bank   macro to R1  u_pwr_bank[3].u_bank/_2428_                        AOI211x1_ASAP7_75t_SL      22.0
   u_pwr_bank[3].u_bank   macro to R1  u_pwr_bank[3].u_bank/_2437_                        OA211x2_ASAP7_75t_SL       31.6
   u_pwr_bank[3].u_bank   macro to R1  u_pwr_bank[3].u_bank/_2438_                        OR2x2_ASAP7_75t_SL         22.4
   u_pwr_bank[3].u_bank   macro to R1  u_pwr_bank[3].u_bank/_2456_                        AOI221x1_ASAP7_75t_SL      52.1
   u_pwr_bank[3].u_bank   R1 to R1     u_pwr_bank[3].u_bank/_2428_                        AOI211x1_ASAP7_75t_SL      22.0
   u_pwr_bank[3].u_bank   R1 to R1     u_pwr_bank[3].u_bank/_2437_                        OA211x2_ASAP7_75t_SL       31.6
   u_pwr_bank[3].u_bank   R1 to R1     u_pwr_bank[3].u_bank/_2438_                        OR2x2_ASAP7_75t_SL         22.4
   u_pwr_bank[3].u_bank   R1 to R1     u_pwr_bank[3].u_bank/_2456_                        AOI221x1_ASAP7_75t_SL      52.1
