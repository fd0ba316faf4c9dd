Per-bank loop report, release-1.0
=================================

This report was written by ``make loops`` (``flow/report_loops.tcl``) during
the release run (``runs/release-1.0.rst``, commits 0b9fbd3 to 46f8367) on the
final database of ``release-1.0`` with its extracted parasitics, at SS with
the 5% OCV derate of the functional constraints. Each bank's loop is the
worst of the path from its register file's read data to the first pipeline
register R1, and of the path from R1 through the forwarding select and the
adder (the saturating add for power) back to R1. Every loop slack is
positive; the worst, power bank 3's read path, has 142.8 ps. The SLVT cells
on each bank's worst paths are listed by instance and cell below; the same
lists, with the paths, are ``reports/loops.txt`` and ``reports/loop_paths.txt``
in the build folder.

.. code-block:: text

   Accumulator loop slack at SS with 5% OCV
   database: build/flow/sca/8_final.odb
   parasitics: extracted, build/flow/sca/8_final.spef
   constraints: flow/sca_func.sdc, clock tree built, propagated clocks
   libraries: LIB_FILES (SS, 0.63 V, 100 C)
   cells count every instance on the path, launching and capturing register included
   SLVT cells are those whose master ends in _SL, and the summary counts them on the bank's worst path

   bank                    macro to R1     R1 to R1   loop slack   SLVT
   u_cov_bank[0].u_bank          180.2        323.9        180.2      6
   u_cov_bank[1].u_bank          211.9        337.4        211.9      6
   u_cov_bank[2].u_bank          165.7        306.4        165.7      6
   u_pwr_bank[0].u_bank          171.3        286.1        171.3      5
   u_pwr_bank[1].u_bank          168.4        315.5        168.4      4
   u_pwr_bank[2].u_bank          164.3        316.3        164.3      5
   u_pwr_bank[3].u_bank          142.8        286.1        142.8      5

   u_cov_bank[0].u_bank
     macro to R1: slack 180.2 ps, 11 cells, 6 SLVT
       start u_cov_bank[0].u_bank/u_ram/u_macro/rdata_out[5]
       end   u_cov_bank[0].u_bank/r1_data[30]$_DFF_P_/D
         instance                                                     master                     delay (ps)
         u_cov_bank[0].u_bank/_1583_                                  OA222x2_ASAP7_75t_SL         46.4
         u_cov_bank[0].u_bank/_2144_                                  OR5x1_ASAP7_75t_SL           39.8
         u_cov_bank[0].u_bank/_2153_                                  OA211x2_ASAP7_75t_SL         45.3
         u_cov_bank[0].u_bank/_2198_                                  OA211x2_ASAP7_75t_SL         38.6
         u_cov_bank[0].u_bank/_2229_                                  OA21x2_ASAP7_75t_SL          26.7
         u_cov_bank[0].u_bank/_2233_                                  XOR2x2_ASAP7_75t_SL          34.7
     R1 to R1: slack 323.9 ps, 11 cells, 8 SLVT
       start u_cov_bank[0].u_bank/r1_data[19]$_DFF_P_/QN
       end   u_cov_bank[0].u_bank/r1_data[30]$_DFF_P_/D
         instance                                                     master                     delay (ps)
         u_cov_bank[0].u_bank/_1526_                                  OAI22x1_ASAP7_75t_SL         20.9
         u_cov_bank[0].u_bank/_2160_                                  XNOR2x2_ASAP7_75t_SL         48.6
         u_cov_bank[0].u_bank/_2161_                                  OR4x1_ASAP7_75t_SL           50.9
         u_cov_bank[0].u_bank/_2196_                                  OR4x1_ASAP7_75t_SL           38.8
         u_cov_bank[0].u_bank/_2197_                                  OA211x2_ASAP7_75t_SL         38.2
         u_cov_bank[0].u_bank/_2198_                                  OA211x2_ASAP7_75t_SL         45.6
         u_cov_bank[0].u_bank/_2229_                                  OA21x2_ASAP7_75t_SL          26.7
         u_cov_bank[0].u_bank/_2233_                                  XOR2x2_ASAP7_75t_SL          34.7

   u_cov_bank[1].u_bank
     macro to R1: slack 211.9 ps, 11 cells, 6 SLVT
       start u_cov_bank[1].u_bank/u_ram/u_macro/rdata_out[7]
       end   u_cov_bank[1].u_bank/r1_data[30]$_DFF_P_/D
         instance                                                     master                     delay (ps)
         u_cov_bank[1].u_bank/_2132_                                  OR4x1_ASAP7_75t_SL           40.7
         u_cov_bank[1].u_bank/_2144_                                  OR5x1_ASAP7_75t_SL           38.1
         u_cov_bank[1].u_bank/_2153_                                  OA211x2_ASAP7_75t_SL         44.9
         u_cov_bank[1].u_bank/_2198_                                  OA211x2_ASAP7_75t_SL         38.2
         u_cov_bank[1].u_bank/_2229_                                  OA21x2_ASAP7_75t_SL          26.2
         u_cov_bank[1].u_bank/_2233_                                  XOR2x2_ASAP7_75t_SL          31.0
     R1 to R1: slack 337.4 ps, 11 cells, 8 SLVT
       start u_cov_bank[1].u_bank/r1_data[19]$_DFF_P_/QN
       end   u_cov_bank[1].u_bank/r1_data[30]$_DFF_P_/D
         instance                                                     master                     delay (ps)
         u_cov_bank[1].u_bank/_1526_                                  OAI22x1_ASAP7_75t_SL         16.6
         u_cov_bank[1].u_bank/_2160_                                  XNOR2x2_ASAP7_75t_SL         49.2
         u_cov_bank[1].u_bank/_2161_                                  OR4x1_ASAP7_75t_SL           51.2
         u_cov_bank[1].u_bank/_2196_                                  OR4x1_ASAP7_75t_SL           38.6
         u_cov_bank[1].u_bank/_2197_                                  OA211x2_ASAP7_75t_SL         39.1
         u_cov_bank[1].u_bank/_2198_                                  OA211x2_ASAP7_75t_SL         45.7
         u_cov_bank[1].u_bank/_2229_                                  OA21x2_ASAP7_75t_SL          26.2
         u_cov_bank[1].u_bank/_2233_                                  XOR2x2_ASAP7_75t_SL          31.0

   u_cov_bank[2].u_bank
     macro to R1: slack 165.7 ps, 11 cells, 6 SLVT
       start u_cov_bank[2].u_bank/u_ram/u_macro/rdata_out[7]
       end   u_cov_bank[2].u_bank/r1_data[30]$_DFF_P_/D
         instance                                                     master                     delay (ps)
         u_cov_bank[2].u_bank/_2132_                                  OR4x1_ASAP7_75t_SL           40.1
         u_cov_bank[2].u_bank/_2144_                                  OR5x1_ASAP7_75t_SL           38.5
         u_cov_bank[2].u_bank/_2153_                                  OA211x2_ASAP7_75t_SL         46.3
         u_cov_bank[2].u_bank/_2198_                                  OA211x2_ASAP7_75t_SL         39.5
         u_cov_bank[2].u_bank/_2229_                                  OA21x2_ASAP7_75t_SL          27.3
         u_cov_bank[2].u_bank/_2233_                                  XOR2x2_ASAP7_75t_SL          39.6
     R1 to R1: slack 306.4 ps, 10 cells, 6 SLVT
       start u_cov_bank[2].u_bank/r1_data[7]$_DFF_P_/QN
       end   u_cov_bank[2].u_bank/r1_data[30]$_DFF_P_/D
         instance                                                     master                     delay (ps)
         u_cov_bank[2].u_bank/_2132_                                  OR4x1_ASAP7_75t_SL           40.1
         u_cov_bank[2].u_bank/_2144_                                  OR5x1_ASAP7_75t_SL           38.5
         u_cov_bank[2].u_bank/_2153_                                  OA211x2_ASAP7_75t_SL         46.3
         u_cov_bank[2].u_bank/_2198_                                  OA211x2_ASAP7_75t_SL         39.5
         u_cov_bank[2].u_bank/_2229_                                  OA21x2_ASAP7_75t_SL          27.3
         u_cov_bank[2].u_bank/_2233_                                  XOR2x2_ASAP7_75t_SL          39.6

   u_pwr_bank[0].u_bank
     macro to R1: slack 171.3 ps, 11 cells, 5 SLVT
       start u_pwr_bank[0].u_bank/u_ram/u_macro/rdata_out[2]
       end   u_pwr_bank[0].u_bank/r1_data[13]$_SDFF_PP1_/D
         instance                                                     master                     delay (ps)
         u_pwr_bank[0].u_bank/_1942_                                  AO211x2_ASAP7_75t_SL         35.9
         u_pwr_bank[0].u_bank/_1943_                                  AO31x2_ASAP7_75t_SL          24.9
         u_pwr_bank[0].u_bank/_1949_                                  OA21x2_ASAP7_75t_SL          69.3
         u_pwr_bank[0].u_bank/_1950_                                  INVx2_ASAP7_75t_SL           20.9
         u_pwr_bank[0].u_bank/_2003_                                  OR3x1_ASAP7_75t_SL           57.5
     R1 to R1: slack 286.1 ps, 10 cells, 7 SLVT
       start u_pwr_bank[0].u_bank/r1_data[8]$_SDFF_PP1_/QN
       end   u_pwr_bank[0].u_bank/r1_data[13]$_SDFF_PP1_/D
         instance                                                     master                     delay (ps)
         u_pwr_bank[0].u_bank/_1697_                                  OA222x2_ASAP7_75t_SL         68.5
         u_pwr_bank[0].u_bank/_1941_                                  OR4x1_ASAP7_75t_SL           38.0
         u_pwr_bank[0].u_bank/_1942_                                  AO211x2_ASAP7_75t_SL         23.8
         u_pwr_bank[0].u_bank/_1943_                                  AO31x2_ASAP7_75t_SL          24.0
         u_pwr_bank[0].u_bank/_1949_                                  OA21x2_ASAP7_75t_SL          61.4
         u_pwr_bank[0].u_bank/_1950_                                  INVx2_ASAP7_75t_SL           29.2
         u_pwr_bank[0].u_bank/_2003_                                  OR3x1_ASAP7_75t_SL           42.2

   u_pwr_bank[1].u_bank
     macro to R1: slack 168.4 ps, 12 cells, 4 SLVT
       start u_pwr_bank[1].u_bank/u_ram/u_macro/rdata_out[61]
       end   u_pwr_bank[1].u_bank/r1_data[49]$_SDFF_PP1_/D
         instance                                                     master                     delay (ps)
         u_pwr_bank[1].u_bank/_2390_                                  XNOR2x2_ASAP7_75t_SL         42.2
         u_pwr_bank[1].u_bank/_2399_                                  AND3x1_ASAP7_75t_SL          40.4
         u_pwr_bank[1].u_bank/_2447_                                  AND2x2_ASAP7_75t_SL          20.2
         u_pwr_bank[1].u_bank/_2456_                                  AOI221x1_ASAP7_75t_SL        61.0
     R1 to R1: slack 315.5 ps, 11 cells, 6 SLVT
       start u_pwr_bank[1].u_bank/r1_data[60]$_SDFF_PP1_/QN
       end   u_pwr_bank[1].u_bank/r1_data[51]$_SDFF_PP1_/D
         instance                                                     master                     delay (ps)
         u_pwr_bank[1].u_bank/_1478_                                  OA222x2_ASAP7_75t_SL         52.7
         u_pwr_bank[1].u_bank/_2391_                                  XNOR2x2_ASAP7_75t_SL         46.7
         u_pwr_bank[1].u_bank/_2399_                                  AND3x1_ASAP7_75t_SL          40.4
         u_pwr_bank[1].u_bank/_2447_                                  AND2x2_ASAP7_75t_SL          20.2
         u_pwr_bank[1].u_bank/_2456_                                  AOI221x1_ASAP7_75t_SL        61.0
         u_pwr_bank[1].u_bank/_2549_                                  NAND2x2_ASAP7_75t_SL         14.2

   u_pwr_bank[2].u_bank
     macro to R1: slack 164.3 ps, 12 cells, 5 SLVT
       start u_pwr_bank[2].u_bank/u_ram/u_macro/rdata_out[61]
       end   u_pwr_bank[2].u_bank/r1_data[51]$_SDFF_PP1_/D
         instance                                                     master                     delay (ps)
         u_pwr_bank[2].u_bank/_2390_                                  XNOR2x2_ASAP7_75t_SL         42.9
         u_pwr_bank[2].u_bank/_2399_                                  AND3x1_ASAP7_75t_SL          41.0
         u_pwr_bank[2].u_bank/_2447_                                  AND2x2_ASAP7_75t_SL          20.3
         u_pwr_bank[2].u_bank/_2456_                                  AOI221x1_ASAP7_75t_SL        52.0
         u_pwr_bank[2].u_bank/_2549_                                  NAND2x2_ASAP7_75t_SL         19.5
     R1 to R1: slack 316.3 ps, 11 cells, 6 SLVT
       start u_pwr_bank[2].u_bank/r1_data[6]$_SDFF_PP1_/QN
       end   u_pwr_bank[2].u_bank/r1_data[11]$_SDFF_PP1_/D
         instance                                                     master                     delay (ps)
         u_pwr_bank[2].u_bank/_1941_                                  OR4x1_ASAP7_75t_SL           37.9
         u_pwr_bank[2].u_bank/_1942_                                  AO211x2_ASAP7_75t_SL         23.8
         u_pwr_bank[2].u_bank/_1943_                                  AO31x2_ASAP7_75t_SL          24.0
         u_pwr_bank[2].u_bank/_1949_                                  OA21x2_ASAP7_75t_SL          60.3
         u_pwr_bank[2].u_bank/_1950_                                  INVx2_ASAP7_75t_SL           29.0
         u_pwr_bank[2].u_bank/_2028_                                  AO31x2_ASAP7_75t_SL          38.2

   u_pwr_bank[3].u_bank
     macro to R1: slack 142.8 ps, 12 cells, 5 SLVT
       start u_pwr_bank[3].u_bank/u_ram/u_macro/rdata_out[50]
       end   u_pwr_bank[3].u_bank/r1_data[53]$_SDFF_PP1_/D
         instance                                                     master                     delay (ps)
         u_pwr_bank[3].u_bank/_2428_                                  AOI211x1_ASAP7_75t_SL        20.8
         u_pwr_bank[3].u_bank/_2437_                                  OA211x2_ASAP7_75t_SL         30.9
         u_pwr_bank[3].u_bank/_2438_                                  OR2x2_ASAP7_75t_SL           22.2
         u_pwr_bank[3].u_bank/_2456_                                  AOI221x1_ASAP7_75t_SL        62.9
         u_pwr_bank[3].u_bank/_2542_                                  NAND2x2_ASAP7_75t_SL         19.2
     R1 to R1: slack 286.1 ps, 10 cells, 6 SLVT
       start u_pwr_bank[3].u_bank/r1_data[40]$_SDFF_PP1_/QN
       end   u_pwr_bank[3].u_bank/r1_data[43]$_SDFF_PP1_/D
         instance                                                     master                     delay (ps)
         u_pwr_bank[3].u_bank/_1562_                                  OA222x2_ASAP7_75t_SL         71.5
         u_pwr_bank[3].u_bank/_2268_                                  AO211x2_ASAP7_75t_SL         23.9
         u_pwr_bank[3].u_bank/_2269_                                  AO31x2_ASAP7_75t_SL          24.3
         u_pwr_bank[3].u_bank/_2275_                                  OA21x2_ASAP7_75t_SL          61.2
         u_pwr_bank[3].u_bank/_2276_                                  INVx3_ASAP7_75t_SL           24.4
         u_pwr_bank[3].u_bank/_2354_                                  AO31x2_ASAP7_75t_SL          40.1

