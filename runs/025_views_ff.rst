Boundary timing of the ff views in ps, 1.2 against 1.3. Clock to
output at 10 fF, the later of rise and fall; setup and hold the larger of
rise and fall. Written by scripts/compare_views.py.

=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
Group              Pins  Figure               Related   1.2 min  1.2 max  1.3 min  1.3 max  Change min  Change mean  Change max
=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
clk_core           1     max clock tree path  clk_core    252.6    252.6    233.8    233.8       -18.8        -18.8       -18.8
clk_csr            1     max clock tree path  clk_csr      62.1     62.1     62.4     62.4        +0.3         +0.3        +0.3
clk_core           1     min clock tree path  clk_core     94.9     94.9     97.9     97.9        +3.0         +3.0        +3.0
clk_csr            1     min clock tree path  clk_csr      19.5     19.5     21.9     21.9        +2.5         +2.5        +2.5
cell_code          2176  clock to output      clk_core    281.2    310.7    270.5    301.3       -28.6        -10.2        +1.5
csr_ack            1     clock to output      clk_csr     127.0    127.0    125.3    125.3        -1.8         -1.8        -1.8
csr_error          1     clock to output      clk_csr     121.3    121.3    121.9    121.9        +0.6         +0.6        +0.6
csr_rdata          32    clock to output      clk_csr     119.3    132.8    119.4    128.2       -10.0         -0.5        +6.4
scan_out           8     clock to output      clk_core    283.1    317.2    280.1    313.5        -8.4         -2.5        +2.5
scan_out           1     clock to output      clk_csr     375.7    375.7    320.9    320.9       -54.8        -54.8       -54.8
cell_code, lane 0  272   clock to output      clk_core    289.0    305.9    283.3    301.3       -11.4         -4.1        +1.5
cell_code, lane 1  272   clock to output      clk_core    283.9    299.6    274.4    293.7       -14.7         -7.3        -1.3
cell_code, lane 2  272   clock to output      clk_core    281.2    297.1    272.8    291.4       -13.2         -6.2        -0.8
cell_code, lane 3  272   clock to output      clk_core    288.7    304.9    274.7    292.8       -20.0        -12.5        -6.9
cell_code, lane 4  272   clock to output      clk_core    286.8    303.1    275.9    294.4       -17.1         -8.8        -3.5
cell_code, lane 5  272   clock to output      clk_core    282.3    298.9    271.4    290.5       -16.9         -9.3        -3.9
cell_code, lane 6  272   clock to output      clk_core    294.0    310.7    270.5    289.1       -28.6        -21.1       -15.5
cell_code, lane 7  272   clock to output      clk_core    288.4    304.6    274.0    292.5       -20.2        -12.3        -7.1
csr_addr           4     setup                clk_csr      29.9     31.8     28.8     30.9        -2.9         -0.7        +0.9
csr_req            1     setup                clk_csr      77.6     77.6    139.5    139.5       +61.9        +61.9       +61.9
csr_wdata          32    setup                clk_csr      23.0     30.5     24.4     29.8        -3.4         +0.2        +2.4
csr_write          1     setup                clk_csr      30.4     30.4     29.6     29.6        -0.8         -0.8        -0.8
iq_i               128   setup                clk_core   -140.1   -101.3   -118.2    -47.2       -15.7        +19.0       +67.2
iq_q               128   setup                clk_core   -138.1    -93.9   -121.0    -68.8       -10.5        +23.4       +58.1
rst_core_n         1     setup                clk_core   -192.2   -192.2   -161.5   -161.5       +30.7        +30.7       +30.7
rst_csr_n          1     setup                clk_core   -194.7   -194.7   -158.9   -158.9       +35.8        +35.8       +35.8
rst_csr_n          1     setup                clk_csr       7.3      7.3      6.4      6.4        -0.9         -0.9        -0.9
scan_enable        1     setup                clk_core    327.3    327.3    314.6    314.6       -12.7        -12.7       -12.7
scan_enable        1     setup                clk_csr     143.0    143.0    138.8    138.8        -4.2         -4.2        -4.2
scan_in            8     setup                clk_core   -136.6    -89.0    -95.9    -76.2        +1.6        +20.7       +43.2
scan_in            1     setup                clk_csr       3.6      3.6      3.6      3.6        -0.1         -0.1        -0.1
scan_mode          1     setup                clk_core    171.6    171.6    226.6    226.6       +55.1        +55.1       +55.1
csr_addr           4     hold                 clk_csr     -10.9     -9.0     -9.9     -7.9        -1.0         +0.7        +3.0
csr_req            1     hold                 clk_csr      14.7     14.7    -21.1    -21.1       -35.8        -35.8       -35.8
csr_wdata          32    hold                 clk_csr      -9.5     -1.8     -8.9     -3.3        -2.7         -0.2        +3.7
csr_write          1     hold                 clk_csr      -9.6     -9.6     -8.5     -8.5        +1.1         +1.1        +1.1
iq_i               128   hold                 clk_core    125.2    165.1     73.6    142.5       -65.3        -19.8       +14.3
iq_q               128   hold                 clk_core    121.2    162.8     95.3    145.2       -57.9        -23.6       +10.6
rst_core_n         1     hold                 clk_core    215.6    215.6    184.3    184.3       -31.3        -31.3       -31.3
rst_csr_n          1     hold                 clk_core    218.3    218.3    182.0    182.0       -36.4        -36.4       -36.4
rst_csr_n          1     hold                 clk_csr      10.9     10.9     12.9     12.9        +2.0         +2.0        +2.0
scan_enable        1     hold                 clk_core    122.0    122.0     91.6     91.6       -30.3        -30.3       -30.3
scan_enable        1     hold                 clk_csr     -50.3    -50.3    -35.3    -35.3       +15.0        +15.0       +15.0
scan_in            8     hold                 clk_core    123.0    161.5    109.2    126.8       -36.7        -18.8        -2.4
scan_in            1     hold                 clk_csr      19.4     19.4     19.2     19.2        -0.2         -0.2        -0.2
scan_mode          1     hold                 clk_core    232.1    232.1    188.3    188.3       -43.8        -43.8       -43.8
=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
