Boundary timing of the ff views in ps, 1.2 against 1.3. Clock to
output at 10 fF, the later of rise and fall; setup and hold the larger of
rise and fall. Written by scripts/compare_views.py.

=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
Group              Pins  Figure               Related   1.2 min  1.2 max  1.3 min  1.3 max  Change min  Change mean  Change max
=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
clk_core           1     max clock tree path  clk_core    252.6    252.6    254.4    254.4        +1.8         +1.8        +1.8
clk_csr            1     max clock tree path  clk_csr      62.1     62.1     62.2     62.2        +0.1         +0.1        +0.1
clk_core           1     min clock tree path  clk_core     94.9     94.9     97.7     97.7        +2.8         +2.8        +2.8
clk_csr            1     min clock tree path  clk_csr      19.5     19.5     21.6     21.6        +2.2         +2.2        +2.2
cell_code          2176  clock to output      clk_core    281.2    310.7    270.4    300.2       -28.7        -10.8        +0.4
csr_ack            1     clock to output      clk_csr     127.0    127.0    124.4    124.4        -2.6         -2.6        -2.6
csr_error          1     clock to output      clk_csr     121.3    121.3    121.0    121.0        -0.2         -0.2        -0.2
csr_rdata          32    clock to output      clk_csr     119.3    132.8    119.3    131.1        -9.5         -0.1        +8.6
scan_out           8     clock to output      clk_core    283.1    317.2    278.2    312.7        -9.1         -3.8        +0.1
scan_out           1     clock to output      clk_csr     375.7    375.7    325.1    325.1       -50.6        -50.6       -50.6
cell_code, lane 0  272   clock to output      clk_core    289.0    305.9    282.2    300.2       -12.5         -5.2        +0.4
cell_code, lane 1  272   clock to output      clk_core    283.9    299.6    273.3    292.6       -15.8         -8.4        -2.4
cell_code, lane 2  272   clock to output      clk_core    281.2    297.1    272.0    290.6       -14.0         -7.0        -1.6
cell_code, lane 3  272   clock to output      clk_core    288.7    304.9    273.7    291.7       -21.0        -13.6        -7.9
cell_code, lane 4  272   clock to output      clk_core    286.8    303.1    275.8    294.2       -17.3         -8.9        -3.7
cell_code, lane 5  272   clock to output      clk_core    282.3    298.9    271.2    290.3       -17.1         -9.4        -4.1
cell_code, lane 6  272   clock to output      clk_core    294.0    310.7    270.4    289.0       -28.7        -21.3       -15.6
cell_code, lane 7  272   clock to output      clk_core    288.4    304.6    273.8    292.3       -20.4        -12.5        -7.3
csr_addr           4     setup                clk_csr      29.9     31.8     29.4     31.2        -2.4         -0.4        +1.0
csr_req            1     setup                clk_csr      77.6     77.6     84.5     84.5        +6.9         +6.9        +6.9
csr_wdata          32    setup                clk_csr      23.0     30.5     24.3     29.8        -2.9         +0.3        +2.7
csr_write          1     setup                clk_csr      30.4     30.4     30.3     30.3        -0.1         -0.1        -0.1
iq_i               128   setup                clk_core   -140.1   -101.3   -119.2    -89.5       -13.8        +11.5       +31.8
iq_q               128   setup                clk_core   -138.1    -93.9   -127.3    -92.4       -26.2         +9.0       +36.9
rst_core_n         1     setup                clk_core   -192.2   -192.2   -174.0   -174.0       +18.2        +18.2       +18.2
rst_csr_n          1     setup                clk_core   -194.7   -194.7   -171.1   -171.1       +23.6        +23.6       +23.6
rst_csr_n          1     setup                clk_csr       7.3      7.3      7.1      7.1        -0.3         -0.3        -0.3
scan_enable        1     setup                clk_core    327.3    327.3    339.5    339.5       +12.2        +12.2       +12.2
scan_enable        1     setup                clk_csr     143.0    143.0    142.7    142.7        -0.4         -0.4        -0.4
scan_in            8     setup                clk_core   -136.6    -89.0   -135.9    -86.1       -44.2         +3.5       +44.3
scan_in            1     setup                clk_csr       3.6      3.6      6.2      6.2        +2.6         +2.6        +2.6
scan_mode          1     setup                clk_core    171.6    171.6    204.1    204.1       +32.6        +32.6       +32.6
csr_addr           4     hold                 clk_csr     -10.9     -9.0    -10.2     -8.4        -1.0         +0.4        +2.6
csr_req            1     hold                 clk_csr      14.7     14.7     24.3     24.3        +9.6         +9.6        +9.6
csr_wdata          32    hold                 clk_csr      -9.5     -1.8     -8.9     -3.2        -2.8         -0.3        +3.2
csr_write          1     hold                 clk_csr      -9.6     -9.6     -9.2     -9.2        +0.4         +0.4        +0.4
iq_i               128   hold                 clk_core    125.2    165.1    113.6    143.7       -32.6        -12.2       +12.3
iq_q               128   hold                 clk_core    121.2    162.8    116.5    153.9       -36.0         -9.5       +23.1
rst_core_n         1     hold                 clk_core    215.6    215.6    196.9    196.9       -18.7        -18.7       -18.7
rst_csr_n          1     hold                 clk_core    218.3    218.3    194.4    194.4       -23.9        -23.9       -23.9
rst_csr_n          1     hold                 clk_csr      10.9     10.9     12.2     12.2        +1.3         +1.3        +1.3
scan_enable        1     hold                 clk_core    122.0    122.0    101.3    101.3       -20.6        -20.6       -20.6
scan_enable        1     hold                 clk_csr     -50.3    -50.3    -39.9    -39.9       +10.4        +10.4       +10.4
scan_in            8     hold                 clk_core    123.0    161.5    119.4    161.2       -37.7         -3.8       +37.2
scan_in            1     hold                 clk_csr      19.4     19.4     16.3     16.3        -3.0         -3.0        -3.0
scan_mode          1     hold                 clk_core    232.1    232.1    210.6    210.6       -21.5        -21.5       -21.5
=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
