.. Written by scripts/power_breakdown.py from the sign-off output named below.

dcg_tile
========

``dcg_tile``, power by kind. 13.52 mW on the run test=workload, mode func, corner TT, verdict PASS, power_mw 13.520 mW.

=========  ==============  ============  ======
Part       report.json mW  Instances mW   Share
=========  ==============  ============  ======
Internal            8.385         8.385   62.0%
Switching           5.126         5.126   37.9%
Leakage             0.009         0.009    0.1%
Total              13.520        13.520  100.0%
=========  ==============  ============  ======

=============  ==============  ============  =====  =====
Group          report.json mW  Instances mW  Share  Cells
=============  ==============  ============  =====  =====
Combinational           5.564         5.564  41.2%  30945
Sequential              5.128         5.128  37.9%   2061
Clock                   2.829         2.829  20.9%    346
Macro                   0.000         0.000   0.0%      0
=============  ==============  ============  =====  =====

``dcg_tile`` by class of cell. Port buffers include the 8 scan_out buffers that the scan step adds to tied chain outputs.

==============  ======  ======  =====  ==========================
Group               mW   Share  Cells  Most common cell
==============  ======  ======  =====  ==========================
Flops            5.128   37.9%   2061  2001 SDFHx1_ASAP7_75t_L
Other logic      4.175   30.9%  11221  1070 AO21x1_ASAP7_75t_R
Clock tree       2.786   20.6%    331  231 BUFx12f_ASAP7_75t_L
Repair buffers   0.795    5.9%    365  178 BUFx2_ASAP7_75t_R
Port buffers     0.308    2.3%    417  416 BUFx2_ASAP7_75t_R
Hold buffers     0.285    2.1%    826  826 BUFx2_ASAP7_75t_R
Clock gates      0.043    0.3%     15  15 ICGx2_ASAP7_75t_R
Taps and fill    0.000    0.0%  18116  3768 FILLERxp5_ASAP7_75t_R
Total           13.520  100.0%  33352
==============  ======  ======  =====  ==========================

``dcg_tile`` by unit. Hold, repair and port buffers count with the logic around them.

=======================================  ======  ======  =====  ==========================
Group                                        mW   Share  Cells  Most common cell
=======================================  ======  ======  =====  ==========================
Multipliers and rounding                  4.544   33.6%   5653  745 SDFHx1_ASAP7_75t_L
Clock tree                                2.786   20.6%    331  231 BUFx12f_ASAP7_75t_L
Rotators                                  2.081   15.4%   4324  762 OA211x2_ASAP7_75t_R
Output registers                          0.935    6.9%    838  273 INVx1_ASAP7_75t_R
Thermometer decode                        0.700    5.2%    687  254 SDFHx1_ASAP7_75t_L
Sector decision                           0.689    5.1%   1288  161 XNOR2x2_ASAP7_75t_R
Pipeline carry, samples (g_carry)         0.544    4.0%    530  219 BUFx2_ASAP7_75t_R
Coefficient and sample registers          0.497    3.7%    447  253 BUFx2_ASAP7_75t_R
Pipeline carry, values (g_value)          0.204    1.5%    174  72 SDFHx1_ASAP7_75t_L
Table address                             0.164    1.2%    210  36 SDFHx1_ASAP7_75t_L
Scan chains                               0.128    0.9%    406  406 BUFx2_ASAP7_75t_R
Pipeline carry, sector (g_sector)         0.125    0.9%    107  44 SDFHx1_ASAP7_75t_L
Pipeline carry, binary bits               0.055    0.4%     40  20 SDFHx1_ASAP7_75t_L
Clock gates                               0.043    0.3%     15  15 ICGx2_ASAP7_75t_R
Stage control (run flags, gate enables)   0.021    0.2%     58  15 SDFHx1_ASAP7_75t_L
Reset distribution                        0.002    0.0%     31  9 BUFx2_ASAP7_75t_R
Shared logic                              0.001    0.0%      3  2 NOR2x1_ASAP7_75t_R
Scan enable                               0.000    0.0%     94  29 BUFx3_ASAP7_75t_R
Taps and fill                             0.000    0.0%  18116  3768 FILLERxp5_ASAP7_75t_R
Total                                    13.520  100.0%  33352
=======================================  ======  ======  =====  ==========================

Combinational cells count with the unit of the registers that their output reaches through other combinational cells. Where that is more than one unit, or none, they count with the unit of the registers that drive them, and where that is not one unit either, as shared logic. In ``dcg_tile``: 11995 (5.079 mW) by the registers they reach, 831 (0.483 mW) by the registers that drive them, 3 (0.001 mW) as shared logic.

``dcg_tile``, clock gates in the tree of clk_core: 15 gates, 331 clock buffers (32 ahead of the gates, 0.274 mW) and 2061 clock pins, 1 of them on no gate. Buffers above are those between the clock port and the gate's CLK pin. The power is that of the gates and of the buffers below them.

===========  =====  =============  =============  ================  ========
Gates        Count  Buffers above  Buffers below  Clock pins below  mW below
===========  =====  =============  =============  ================  ========
g_stage[6]       1              3             75               581     0.668
g_stage[13]      1              4             28               283     0.275
g_stage[14]      1              4             28               275     0.265
g_stage[2]       1              4             31               162     0.254
g_stage[7]       1              4             33               116     0.245
g_stage[15]      1              3             25               273     0.235
g_stage[5]       1              5             16               101     0.140
g_stage[4]       1              6              8                38     0.064
g_stage[3]       1              6              8                42     0.062
g_stage[10]      1              6              8                29     0.061
g_stage[9]       1              6              8                29     0.061
g_stage[11]      1              6              8                29     0.061
g_stage[8]       1              6              7                39     0.056
g_stage[1]       1              6              8                34     0.054
g_stage[12]      1              6              8                29     0.054
===========  =====  =============  =============  ================  ========

tieke_dcg
=========

``tieke_dcg``, power by kind. 147 mW on the run test=workload, mode func, corner TT, verdict FAIL, power_mw 147.026 mW.

===========================  ==============  ============  ======
Part                         report.json mW  Instances mW   Share
===========================  ==============  ============  ======
Tiles' own runs (not split)                       108.159   73.6%
Internal                             30.617        30.617   20.8%
Switching                             7.209         7.209    4.9%
Leakage                               1.041         1.041    0.7%
Total                               147.026       147.026  100.0%
===========================  ==============  ============  ======

=============  ==============  ============  =====  =====
Group          report.json mW  Instances mW  Share  Cells
=============  ==============  ============  =====  =====
Macro                 134.124       134.124  91.2%     16
Combinational           6.710         6.710   4.6%  86807
Clock                   4.360         4.360   3.0%    773
Sequential              1.832         1.832   1.2%   1613
=============  ==============  ============  =====  =====

``tieke_dcg`` by group. The registers of the top count with their unit by name, and the gates of synthesis by cone. The 233 balance delay buffers are BUFx12f_ASAP7_75t_L. The scan enable tree holds 81 buffers of its own step and 3 that repair added to it. The ECO added 204 cells, of which 199 are hold buffers (0 inserted by name after its repair).

======================================  =======  ======  =====  ==========================
Group                                        mW   Share  Cells  Most common cell
======================================  =======  ======  =====  ==========================
Tiles                                   108.159   73.6%      8  8 dcg_tile
SRAMs                                    25.965   17.7%      8  8 fakeram_256x64
Port buffers                              3.273    2.2%   2524  2522 BUFx2_ASAP7_75t_R
DWA pointer logic                         2.679    1.8%   3905  419 AND2x2_ASAP7_75t_R
Clock tree buffers                        2.342    1.6%    494  378 BUFx12f_ASAP7_75t_L
Clock balance delay buffers               1.964    1.3%    233  233 BUFx12f_ASAP7_75t_L
Input feeders                             0.862    0.6%    808  272 SDFHx1_ASAP7_75t_L
Repair buffers                            0.848    0.6%    995  447 BUFx2_ASAP7_75t_R
Hold buffers after the tree               0.462    0.3%   2834  2834 BUFx2_ASAP7_75t_R
Table engine                              0.294    0.2%   1076  260 INVx1_ASAP7_75t_R
Hold buffers of the ECO                   0.078    0.1%    199  199 BUFx2_ASAP7_75t_R
Clock gates                               0.054    0.0%     46  46 ICGx2_ASAP7_75t_R
Table copies (u_table_N command stage)    0.035    0.0%   1363  590 SDFHx1_ASAP7_75t_L
Resets                                    0.007    0.0%     13  3 SDFHx1_ASAP7_75t_L
Register port and bridge                  0.004    0.0%    780  294 SDFHx1_ASAP7_75t_L
Mute control                              0.000    0.0%     24  5 SDFHx1_ASAP7_75t_L
Scan enable tree                          0.000    0.0%     84  73 BUFx4f_ASAP7_75t_R
Shared logic                              0.000    0.0%      5  2 AND2x2_ASAP7_75t_L
Taps and fill                             0.000    0.0%  73810  30697 DECAPx10_ASAP7_75t_L
Total                                   147.026  100.0%  89209
======================================  =======  ======  =====  ==========================

Combinational cells count with the unit of the registers that their output reaches through other combinational cells. Where that is more than one unit, or none, they count with the unit of the registers that drive them, and where that is not one unit either, as shared logic. In ``tieke_dcg``: 5928 (1.943 mW) by the registers they reach, 428 (0.105 mW) by the registers that drive them, 5 (0.000 mW) as shared logic.

``tieke_dcg``, macros as sign-off counts them: Liberty power from instances.tsv, and each tile's own run on top.

===============  ==============  ==========  ==========  ==========
Instance         Cell            Liberty mW  Own run mW  Counted mW
===============  ==============  ==========  ==========  ==========
u_tile_0         dcg_tile             0.000      13.520      13.520
u_tile_1         dcg_tile             0.000      13.520      13.520
u_tile_2         dcg_tile             0.000      13.520      13.520
u_tile_3         dcg_tile             0.000      13.520      13.520
u_tile_4         dcg_tile             0.000      13.520      13.520
u_tile_5         dcg_tile             0.000      13.520      13.520
u_tile_6         dcg_tile             0.000      13.520      13.520
u_tile_7         dcg_tile             0.000      13.520      13.520
u_table_7.u_ram  fakeram_256x64       3.374       0.000       3.374
u_table_0.u_ram  fakeram_256x64       3.354       0.000       3.354
u_table_1.u_ram  fakeram_256x64       3.235       0.000       3.235
u_table_4.u_ram  fakeram_256x64       3.207       0.000       3.207
u_table_5.u_ram  fakeram_256x64       3.203       0.000       3.203
u_table_2.u_ram  fakeram_256x64       3.200       0.000       3.200
u_table_3.u_ram  fakeram_256x64       3.196       0.000       3.196
u_table_6.u_ram  fakeram_256x64       3.196       0.000       3.196
===============  ==============  ==========  ==========  ==========

``tieke_dcg``, clock gates in the tree of clk_core, clk_csr: 46 gates, 727 clock buffers (282 ahead of the gates, 2.554 mW) and 1629 clock pins, 26 of them on no gate. Buffers above are those between the clock port and the gate's CLK pin. The power is that of the gates and of the buffers below them.

======================================  =====  =============  =============  ================  ========
Gates                                   Count  Buffers above  Buffers below  Clock pins below  mW below
======================================  =====  =============  =============  ================  ========
DWA pointer logic                           7        7 to 10            131               362     1.275
Input feeders                               8       10 to 13             66               272     0.518
Table copies (u_table_N command stage)     16       10 to 12            151               592     0.007
Register port and bridge                   11        2 to 11             73               293     0.004
Table engine                                2       11 to 12             20                77     0.001
Mute control                                1             11              4                 6     0.000
Resets                                      1             13              0                 1     0.000
======================================  =====  =============  =============  ================  ========

Sources and checks
==================

Read from:

- dcg_tile: /var/cache/tieke-base10/signoff/dcg_tile/report.json, /var/cache/tieke-base10/signoff/dcg_tile/power/instances.tsv, /var/cache/tieke-base10/signoff/dcg_tile/layout/final.v, /var/cache/tieke-base10/signoff/dcg_tile/layout/final.def
- tieke_dcg: /var/cache/tieke-base10/signoff/tieke_dcg/report.json, /var/cache/tieke-base10/signoff/tieke_dcg/power/instances.tsv, /var/cache/tieke-base10/signoff/tieke_dcg/layout/final.v, /var/cache/tieke-base10/signoff/tieke_dcg/layout/final.def
- tieke_dcg before the ECO: /var/cache/tieke-base10/flow_top/results/asap7/tieke_dcg/base/5_2_route_pre_eco.odb

Checks passed:

- dcg_tile: instances.tsv holds exactly the 33352 instances of final.def, 18116 of them physical cells that the netlist leaves out
- dcg_tile: internal, switching and leakage, and clock, sequential, combinational and macro, each agree with the instance sums within 1% of power_mw
- dcg_tile: the classes add up to 13.520 mW against power_mw 13.520 mW
- dcg_tile: the units add up to 13.520 mW against power_mw 13.520 mW
- tieke_dcg: instances.tsv holds exactly the 89209 instances of final.def, 73810 of them physical cells that the netlist leaves out
- tieke_dcg: each of the 8 tiles counts with 13.5199 mW of its own run, as the tile's report gives
- tieke_dcg: internal, switching and leakage, and clock, sequential, combinational and macro, each agree with the instance sums within 1% of power_mw
- tieke_dcg: the groups add up to 147.026 mW against power_mw 147.026 mW
