Per-bank loop report, release-1.1
=================================

This report was written by ``make loops`` (``flow/report_loops.tcl``) during
the release run (``runs/release-1.1.rst``, commits 0b16020 to 6b7431e) on the
final database of ``release-1.1`` with its extracted parasitics, at SS with
the 5% OCV derate of the functional constraints. Each bank's loop is the
worst of the path from its register file's read data to the first pipeline
register R1, and of the path from R1 through the forwarding select and the
adder (the saturating add for power) back to R1. Every loop slack is
positive; the worst, power bank 3's read path, has 143.4 ps. The SLVT cells
on each bank's worst paths are listed by instance and cell below; the same
lists, with the paths, are ``reports/loops.txt`` and ``reports/loop_paths.txt``
in the build folder. The text below is that file, copied as written.

.. code-block:: text

   Accumulator loop slack at SS with 5% OCV
   database: build/flow/sca/8_final.odb
   parasitics: extracted, build/flow/sca/8_final.spef
   constraints: flow/sca_func.sdc, clock tree built, propagated clocks
   libraries: LIB_FILES (SS, 0.63 V, 100 C)
   cells count every instance on the path, launching and capturing register included
   SLVT cells are those whose master ends in _SL, and the summary counts them on the bank's worst path

   bank                    macro to R1     R1 to R1   loop slack   SLVT
   u_cov_bank[0].u_bank          179.0        323.2        179.0      6
   u_cov_bank[1].u_bank          212.1        336.8        212.1      6
   u_cov_bank[2].u_bank          168.7        310.1        168.7      6
   u_pwr_bank[0].u_bank          170.3        286.5        170.3      7
   u_pwr_bank[1].u_bank          167.1        314.4        167.1      4
   u_pwr_bank[2].u_bank          165.1        321.0        165.1      5
   u_pwr_bank[3].u_bank          143.4        286.8        143.4      5

   u_cov_bank[0].u_bank
     macro to R1: slack 179.0 ps, 11 cells, 6 SLVT
       start u_cov_bank[0].u_bank/u_ram/u_macro/rdata_out[5]
       end   u_cov_bank[0].u_bank/r1_data[30]$_DFF_P_/D
         instance                                                     master                     delay (ps)
         u_cov_bank[0].u_bank/_1583_                                  OA222x2_ASAP7_75t_SL         46.4
         u_cov_bank[0].u_bank/_2144_                                  OR5x1_ASAP7_75t_SL           39.8
         u_cov_bank[0].u_bank/_2153_                                  OA211x2_ASAP7_75t_SL         45.3
         u_cov_bank[0].u_bank/_2198_                                  OA211x2_ASAP7_75t_SL         38.6
         u_cov_bank[0].u_bank/_2229_                                  OA21x2_ASAP7_75t_SL          26.7
         u_cov_bank[0].u_bank/_2233_                                  XOR2x2_ASAP7_75t_SL          34.3
     R1 to R1: slack 323.2 ps, 10 cells, 6 SLVT
       start u_cov_bank[0].u_bank/r1_data[7]$_DFF_P_/QN
       end   u_cov_bank[0].u_bank/r1_data[30]$_DFF_P_/D
         instance                                                     master                     delay (ps)
         u_cov_bank[0].u_bank/_2132_                                  OR4x1_ASAP7_75t_SL           39.5
         u_cov_bank[0].u_bank/_2144_                                  OR5x1_ASAP7_75t_SL           38.0
         u_cov_bank[0].u_bank/_2153_                                  OA211x2_ASAP7_75t_SL         45.3
         u_cov_bank[0].u_bank/_2198_                                  OA211x2_ASAP7_75t_SL         38.6
         u_cov_bank[0].u_bank/_2229_                                  OA21x2_ASAP7_75t_SL          26.7
         u_cov_bank[0].u_bank/_2233_                                  XOR2x2_ASAP7_75t_SL          34.3

   u_cov_bank[1].u_bank
     macro to R1: slack 212.1 ps, 11 cells, 6 SLVT
       start u_cov_bank[1].u_bank/u_ram/u_macro/rdata_out[7]
       end   u_cov_bank[1].u_bank/r1_data[30]$_DFF_P_/D
         instance                                                     master                     delay (ps)
         u_cov_bank[1].u_bank/_2132_                                  OR4x1_ASAP7_75t_SL           40.5
         u_cov_bank[1].u_bank/_2144_                                  OR5x1_ASAP7_75t_SL           38.1
         u_cov_bank[1].u_bank/_2153_                                  OA211x2_ASAP7_75t_SL         45.1
         u_cov_bank[1].u_bank/_2198_                                  OA211x2_ASAP7_75t_SL         38.3
         u_cov_bank[1].u_bank/_2229_                                  OA21x2_ASAP7_75t_SL          26.2
         u_cov_bank[1].u_bank/_2233_                                  XOR2x2_ASAP7_75t_SL          31.0
     R1 to R1: slack 336.8 ps, 11 cells, 8 SLVT
       start u_cov_bank[1].u_bank/r1_data[19]$_DFF_P_/QN
       end   u_cov_bank[1].u_bank/r1_data[30]$_DFF_P_/D
         instance                                                     master                     delay (ps)
         u_cov_bank[1].u_bank/_1526_                                  OAI22x1_ASAP7_75t_SL         16.6
         u_cov_bank[1].u_bank/_2160_                                  XNOR2x2_ASAP7_75t_SL         49.1
         u_cov_bank[1].u_bank/_2161_                                  OR4x1_ASAP7_75t_SL           51.4
         u_cov_bank[1].u_bank/_2196_                                  OR4x1_ASAP7_75t_SL           38.9
         u_cov_bank[1].u_bank/_2197_                                  OA211x2_ASAP7_75t_SL         39.3
         u_cov_bank[1].u_bank/_2198_                                  OA211x2_ASAP7_75t_SL         45.8
         u_cov_bank[1].u_bank/_2229_                                  OA21x2_ASAP7_75t_SL          26.2
         u_cov_bank[1].u_bank/_2233_                                  XOR2x2_ASAP7_75t_SL          31.0

   u_cov_bank[2].u_bank
     macro to R1: slack 168.7 ps, 11 cells, 6 SLVT
       start u_cov_bank[2].u_bank/u_ram/u_macro/rdata_out[7]
       end   u_cov_bank[2].u_bank/r1_data[30]$_DFF_P_/D
         instance                                                     master                     delay (ps)
         u_cov_bank[2].u_bank/_2132_                                  OR4x1_ASAP7_75t_SL           40.2
         u_cov_bank[2].u_bank/_2144_                                  OR5x1_ASAP7_75t_SL           38.6
         u_cov_bank[2].u_bank/_2153_                                  OA211x2_ASAP7_75t_SL         46.2
         u_cov_bank[2].u_bank/_2198_                                  OA211x2_ASAP7_75t_SL         39.4
         u_cov_bank[2].u_bank/_2229_                                  OA21x2_ASAP7_75t_SL          27.3
         u_cov_bank[2].u_bank/_2233_                                  XOR2x2_ASAP7_75t_SL          38.3
     R1 to R1: slack 310.1 ps, 10 cells, 6 SLVT
       start u_cov_bank[2].u_bank/r1_data[7]$_DFF_P_/QN
       end   u_cov_bank[2].u_bank/r1_data[30]$_DFF_P_/D
         instance                                                     master                     delay (ps)
         u_cov_bank[2].u_bank/_2132_                                  OR4x1_ASAP7_75t_SL           40.2
         u_cov_bank[2].u_bank/_2144_                                  OR5x1_ASAP7_75t_SL           38.6
         u_cov_bank[2].u_bank/_2153_                                  OA211x2_ASAP7_75t_SL         46.2
         u_cov_bank[2].u_bank/_2198_                                  OA211x2_ASAP7_75t_SL         39.4
         u_cov_bank[2].u_bank/_2229_                                  OA21x2_ASAP7_75t_SL          27.3
         u_cov_bank[2].u_bank/_2233_                                  XOR2x2_ASAP7_75t_SL          38.3

   u_pwr_bank[0].u_bank
     macro to R1: slack 170.3 ps, 11 cells, 7 SLVT
       start u_pwr_bank[0].u_bank/u_ram/u_macro/rdata_out[8]
       end   u_pwr_bank[0].u_bank/r1_data[13]$_SDFF_PP1_/D
         instance                                                     master                     delay (ps)
         u_pwr_bank[0].u_bank/_1697_                                  OA222x2_ASAP7_75t_SL         54.3
         u_pwr_bank[0].u_bank/_1941_                                  OR4x1_ASAP7_75t_SL           38.1
         u_pwr_bank[0].u_bank/_1942_                                  AO211x2_ASAP7_75t_SL         23.8
         u_pwr_bank[0].u_bank/_1943_                                  AO31x2_ASAP7_75t_SL          24.0
         u_pwr_bank[0].u_bank/_1949_                                  OA21x2_ASAP7_75t_SL          61.7
         u_pwr_bank[0].u_bank/_1950_                                  INVx2_ASAP7_75t_SL           29.2
         u_pwr_bank[0].u_bank/_2003_                                  OR3x1_ASAP7_75t_SL           42.2
     R1 to R1: slack 286.5 ps, 10 cells, 7 SLVT
       start u_pwr_bank[0].u_bank/r1_data[8]$_SDFF_PP1_/QN
       end   u_pwr_bank[0].u_bank/r1_data[13]$_SDFF_PP1_/D
         instance                                                     master                     delay (ps)
         u_pwr_bank[0].u_bank/_1697_                                  OA222x2_ASAP7_75t_SL         68.2
         u_pwr_bank[0].u_bank/_1941_                                  OR4x1_ASAP7_75t_SL           38.1
         u_pwr_bank[0].u_bank/_1942_                                  AO211x2_ASAP7_75t_SL         23.8
         u_pwr_bank[0].u_bank/_1943_                                  AO31x2_ASAP7_75t_SL          24.0
         u_pwr_bank[0].u_bank/_1949_                                  OA21x2_ASAP7_75t_SL          61.7
         u_pwr_bank[0].u_bank/_1950_                                  INVx2_ASAP7_75t_SL           29.2
         u_pwr_bank[0].u_bank/_2003_                                  OR3x1_ASAP7_75t_SL           42.2

   u_pwr_bank[1].u_bank
     macro to R1: slack 167.1 ps, 12 cells, 4 SLVT
       start u_pwr_bank[1].u_bank/u_ram/u_macro/rdata_out[61]
       end   u_pwr_bank[1].u_bank/r1_data[49]$_SDFF_PP1_/D
         instance                                                     master                     delay (ps)
         u_pwr_bank[1].u_bank/_2390_                                  XNOR2x2_ASAP7_75t_SL         42.5
         u_pwr_bank[1].u_bank/_2399_                                  AND3x1_ASAP7_75t_SL          40.4
         u_pwr_bank[1].u_bank/_2447_                                  AND2x2_ASAP7_75t_SL          20.2
         u_pwr_bank[1].u_bank/_2456_                                  AOI221x1_ASAP7_75t_SL        61.0
     R1 to R1: slack 314.4 ps, 11 cells, 6 SLVT
       start u_pwr_bank[1].u_bank/r1_data[60]$_SDFF_PP1_/QN
       end   u_pwr_bank[1].u_bank/r1_data[51]$_SDFF_PP1_/D
         instance                                                     master                     delay (ps)
         u_pwr_bank[1].u_bank/_1478_                                  OA222x2_ASAP7_75t_SL         52.8
         u_pwr_bank[1].u_bank/_2391_                                  XNOR2x2_ASAP7_75t_SL         46.9
         u_pwr_bank[1].u_bank/_2399_                                  AND3x1_ASAP7_75t_SL          40.4
         u_pwr_bank[1].u_bank/_2447_                                  AND2x2_ASAP7_75t_SL          20.2
         u_pwr_bank[1].u_bank/_2456_                                  AOI221x1_ASAP7_75t_SL        61.0
         u_pwr_bank[1].u_bank/_2549_                                  NAND2x2_ASAP7_75t_SL         14.5

   u_pwr_bank[2].u_bank
     macro to R1: slack 165.1 ps, 12 cells, 5 SLVT
       start u_pwr_bank[2].u_bank/u_ram/u_macro/rdata_out[51]
       end   u_pwr_bank[2].u_bank/r1_data[51]$_SDFF_PP1_/D
         instance                                                     master                     delay (ps)
         u_pwr_bank[2].u_bank/_2428_                                  AOI211x1_ASAP7_75t_SL        22.8
         u_pwr_bank[2].u_bank/_2437_                                  OA211x2_ASAP7_75t_SL         30.5
         u_pwr_bank[2].u_bank/_2438_                                  OR2x2_ASAP7_75t_SL           22.0
         u_pwr_bank[2].u_bank/_2456_                                  AOI221x1_ASAP7_75t_SL        52.6
         u_pwr_bank[2].u_bank/_2549_                                  NAND2x2_ASAP7_75t_SL         19.5
     R1 to R1: slack 321.0 ps, 11 cells, 6 SLVT
       start u_pwr_bank[2].u_bank/r1_data[6]$_SDFF_PP1_/QN
       end   u_pwr_bank[2].u_bank/r1_data[11]$_SDFF_PP1_/D
         instance                                                     master                     delay (ps)
         u_pwr_bank[2].u_bank/_1941_                                  OR4x1_ASAP7_75t_SL           37.9
         u_pwr_bank[2].u_bank/_1942_                                  AO211x2_ASAP7_75t_SL         23.9
         u_pwr_bank[2].u_bank/_1943_                                  AO31x2_ASAP7_75t_SL          24.0
         u_pwr_bank[2].u_bank/_1949_                                  OA21x2_ASAP7_75t_SL          60.3
         u_pwr_bank[2].u_bank/_1950_                                  INVx2_ASAP7_75t_SL           28.8
         u_pwr_bank[2].u_bank/_2028_                                  AO31x2_ASAP7_75t_SL          35.9

   u_pwr_bank[3].u_bank
     macro to R1: slack 143.4 ps, 12 cells, 5 SLVT
       start u_pwr_bank[3].u_bank/u_ram/u_macro/rdata_out[50]
       end   u_pwr_bank[3].u_bank/r1_data[53]$_SDFF_PP1_/D
         instance                                                     master                     delay (ps)
         u_pwr_bank[3].u_bank/_2428_                                  AOI211x1_ASAP7_75t_SL        21.0
         u_pwr_bank[3].u_bank/_2437_                                  OA211x2_ASAP7_75t_SL         31.1
         u_pwr_bank[3].u_bank/_2438_                                  OR2x2_ASAP7_75t_SL           22.1
         u_pwr_bank[3].u_bank/_2456_                                  AOI221x1_ASAP7_75t_SL        62.9
         u_pwr_bank[3].u_bank/_2542_                                  NAND2x2_ASAP7_75t_SL         19.2
     R1 to R1: slack 286.8 ps, 10 cells, 6 SLVT
       start u_pwr_bank[3].u_bank/r1_data[40]$_SDFF_PP1_/QN
       end   u_pwr_bank[3].u_bank/r1_data[43]$_SDFF_PP1_/D
         instance                                                     master                     delay (ps)
         u_pwr_bank[3].u_bank/_1562_                                  OA222x2_ASAP7_75t_SL         71.1
         u_pwr_bank[3].u_bank/_2268_                                  AO211x2_ASAP7_75t_SL         23.9
         u_pwr_bank[3].u_bank/_2269_                                  AO31x2_ASAP7_75t_SL          24.5
         u_pwr_bank[3].u_bank/_2275_                                  OA21x2_ASAP7_75t_SL          61.1
         u_pwr_bank[3].u_bank/_2276_                                  INVx3_ASAP7_75t_SL           24.7
         u_pwr_bank[3].u_bank/_2354_                                  AO31x2_ASAP7_75t_SL          40.2
