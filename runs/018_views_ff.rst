Boundary timing of the ff views in ps, 1.1 against 1.2. Clock to
output at 10 fF, the later of rise and fall; setup and hold the larger of
rise and fall. Written by scripts/compare_views.py.

=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
Group              Pins  Figure               Related   1.1 min  1.1 max  1.2 min  1.2 max  Change min  Change mean  Change max
=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
clk_core           1     max clock tree path  clk_core    255.1    255.1    252.6    252.6        -2.6         -2.6        -2.6
clk_csr            1     max clock tree path  clk_csr      62.1     62.1     62.1     62.1        +0.0         +0.0        +0.0
clk_core           1     min clock tree path  clk_core     94.9     94.9     94.9     94.9        +0.0         +0.0        +0.0
clk_csr            1     min clock tree path  clk_csr      19.5     19.5     19.5     19.5        +0.0         +0.0        +0.0
cell_code          2176  clock to output      clk_core    281.2    313.1    281.2    310.7        -2.4         -0.7        +0.1
csr_ack            1     clock to output      clk_csr     127.0    127.0    127.0    127.0        +0.0         +0.0        +0.0
csr_error          1     clock to output      clk_csr     121.3    121.3    121.3    121.3        +0.0         +0.0        +0.0
csr_rdata          32    clock to output      clk_csr     119.3    132.8    119.3    132.8        +0.0         +0.0        +0.0
scan_out           8     clock to output      clk_core    283.1    317.2    283.1    317.2        +0.0         +0.0        +0.0
scan_out           1     clock to output      clk_csr     375.7    375.7    375.7    375.7        -0.0         -0.0        -0.0
cell_code, lane 0  272   clock to output      clk_core    289.0    305.9    289.0    305.9        +0.0         +0.0        +0.0
cell_code, lane 1  272   clock to output      clk_core    283.9    299.6    283.9    299.6        -0.0         +0.0        +0.0
cell_code, lane 2  272   clock to output      clk_core    281.2    297.1    281.2    297.1        -0.0         +0.0        +0.0
cell_code, lane 3  272   clock to output      clk_core    288.7    304.8    288.7    304.9        -0.0         +0.0        +0.1
cell_code, lane 4  272   clock to output      clk_core    287.2    303.5    286.8    303.1        -0.4         -0.4        -0.4
cell_code, lane 5  272   clock to output      clk_core    283.0    299.6    282.3    298.9        -0.7         -0.7        -0.6
cell_code, lane 6  272   clock to output      clk_core    296.4    313.1    294.0    310.7        -2.4         -2.4        -2.4
cell_code, lane 7  272   clock to output      clk_core    290.8    307.0    288.4    304.6        -2.4         -2.4        -2.4
csr_addr           4     setup                clk_csr      29.9     31.8     29.9     31.8        +0.0         +0.0        +0.0
csr_req            1     setup                clk_csr      77.6     77.6     77.6     77.6        +0.0         +0.0        +0.0
csr_wdata          32    setup                clk_csr      23.0     30.5     23.0     30.5        +0.0         +0.0        +0.0
csr_write          1     setup                clk_csr      30.4     30.4     30.4     30.4        +0.0         +0.0        +0.0
iq_i               128   setup                clk_core   -140.1   -101.1   -140.1   -101.3        -2.5         -0.1        +0.6
iq_q               128   setup                clk_core   -138.2    -93.9   -138.1    -93.9        -2.1         -0.0        +0.4
rst_core_n         1     setup                clk_core   -192.2   -192.2   -192.2   -192.2        +0.0         +0.0        +0.0
rst_csr_n          1     setup                clk_core   -194.7   -194.7   -194.7   -194.7        +0.0         +0.0        +0.0
rst_csr_n          1     setup                clk_csr       7.3      7.3      7.3      7.3        +0.0         +0.0        +0.0
scan_enable        1     setup                clk_core    325.0    325.0    327.3    327.3        +2.4         +2.4        +2.4
scan_enable        1     setup                clk_csr     143.0    143.0    143.0    143.0        +0.0         +0.0        +0.0
scan_in            8     setup                clk_core   -136.6    -89.0   -136.6    -89.0        -0.0         -0.0        -0.0
scan_in            1     setup                clk_csr       3.6      3.6      3.6      3.6        +0.0         +0.0        +0.0
scan_mode          1     setup                clk_core    171.1    171.1    171.6    171.6        +0.5         +0.5        +0.5
csr_addr           4     hold                 clk_csr     -10.9     -9.0    -10.9     -9.0        +0.0         +0.0        +0.0
csr_req            1     hold                 clk_csr      14.7     14.7     14.7     14.7        +0.0         +0.0        +0.0
csr_wdata          32    hold                 clk_csr      -9.5     -1.8     -9.5     -1.8        +0.0         +0.0        +0.0
csr_write          1     hold                 clk_csr      -9.6     -9.6     -9.6     -9.6        +0.0         +0.0        +0.0
iq_i               128   hold                 clk_core    125.2    165.1    125.2    165.1        -0.5         +0.1        +2.6
iq_q               128   hold                 clk_core    121.2    162.8    121.2    162.8        -0.4         +0.0        +2.3
rst_core_n         1     hold                 clk_core    215.6    215.6    215.6    215.6        -0.0         -0.0        -0.0
rst_csr_n          1     hold                 clk_core    218.3    218.3    218.3    218.3        -0.0         -0.0        -0.0
rst_csr_n          1     hold                 clk_csr      10.9     10.9     10.9     10.9        +0.0         +0.0        +0.0
scan_enable        1     hold                 clk_core    121.8    121.8    122.0    122.0        +0.1         +0.1        +0.1
scan_enable        1     hold                 clk_csr     -50.3    -50.3    -50.3    -50.3        -0.0         -0.0        -0.0
scan_in            8     hold                 clk_core    123.0    161.5    123.0    161.5        +0.0         +0.0        +0.0
scan_in            1     hold                 clk_csr      19.4     19.4     19.4     19.4        +0.0         +0.0        +0.0
scan_mode          1     hold                 clk_core    231.9    231.9    232.1    232.1        +0.2         +0.2        +0.2
=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
