Boundary timing of the ff views in ps, 1.0 against 1.1. Clock to
output at 10 fF, the later of rise and fall; setup and hold the larger of
rise and fall. Written by scripts/compare_views.py.

=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
Group              Pins  Figure               Related   1.0 min  1.0 max  1.1 min  1.1 max  Change min  Change mean  Change max
=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
clk_core           1     max clock tree path  clk_core    302.3    302.3    255.1    255.1       -47.2        -47.2       -47.2
clk_csr            1     max clock tree path  clk_csr      64.2     64.2     62.1     62.1        -2.1         -2.1        -2.1
clk_core           1     min clock tree path  clk_core    143.9    143.9     94.9     94.9       -49.0        -49.0       -49.0
clk_csr            1     min clock tree path  clk_csr      22.0     22.0     19.5     19.5        -2.5         -2.5        -2.5
cell_code          2176  clock to output      clk_core    322.5    359.6    281.2    313.1       -64.1        -45.1       -27.8
csr_ack            1     clock to output      clk_csr     135.7    135.7    127.0    127.0        -8.7         -8.7        -8.7
csr_error          1     clock to output      clk_csr     130.1    130.1    121.3    121.3        -8.9         -8.9        -8.9
csr_rdata          32    clock to output      clk_csr     127.8    139.6    119.3    132.8       -18.6         -9.9        +0.6
scan_out           8     clock to output      clk_core    353.8    413.5    283.1    317.2       -96.3        -75.9       -63.7
scan_out           1     clock to output      clk_csr     369.1    369.1    375.7    375.7        +6.6         +6.6        +6.6
cell_code, lane 0  272   clock to output      clk_core    346.4    359.6    289.0    305.9       -64.1        -57.3       -51.0
cell_code, lane 1  272   clock to output      clk_core    338.0    351.6    283.9    299.6       -61.8        -54.3       -47.3
cell_code, lane 2  272   clock to output      clk_core    322.5    336.6    281.2    297.1       -48.8        -41.8       -35.2
cell_code, lane 3  272   clock to output      clk_core    330.7    344.3    288.7    304.8       -49.8        -42.4       -36.1
cell_code, lane 4  272   clock to output      clk_core    324.5    338.2    287.2    303.5       -45.4        -38.0       -31.4
cell_code, lane 5  272   clock to output      clk_core    328.8    342.6    283.0    299.6       -53.4        -46.0       -39.6
cell_code, lane 6  272   clock to output      clk_core    330.3    343.9    296.4    313.1       -41.9        -34.4       -27.8
cell_code, lane 7  272   clock to output      clk_core    337.0    350.5    290.8    307.0       -54.4        -46.8       -40.4
csr_addr           4     setup                clk_csr      -5.6     -4.6     29.9     31.8       +35.5        +35.8       +36.4
csr_req            1     setup                clk_csr      76.6     76.6     77.6     77.6        +1.0         +1.0        +1.0
csr_wdata          32    setup                clk_csr      -6.8      4.8     23.0     30.5       +21.4        +23.9       +37.3
csr_write          1     setup                clk_csr      -4.8     -4.8     30.4     30.4       +35.2        +35.2       +35.2
iq_i               128   setup                clk_core   -179.4   -151.2   -140.1   -101.1       +25.9        +50.4       +76.5
iq_q               128   setup                clk_core   -181.3   -151.6   -138.2    -93.9       +18.5        +50.2       +85.9
rst_core_n         1     setup                clk_core   -223.9   -223.9   -192.2   -192.2       +31.7        +31.7       +31.7
rst_csr_n          1     setup                clk_core   -227.7   -227.7   -194.7   -194.7       +33.0        +33.0       +33.0
rst_csr_n          1     setup                clk_csr       4.4      4.4      7.3      7.3        +2.9         +2.9        +2.9
scan_enable        1     setup                clk_core    233.4    233.4    325.0    325.0       +91.5        +91.5       +91.5
scan_enable        1     setup                clk_csr     128.9    128.9    143.0    143.0       +14.2        +14.2       +14.2
scan_in            8     setup                clk_core   -191.6   -180.7   -136.6    -89.0       +46.6        +77.3       +96.8
scan_in            1     setup                clk_csr     -10.1    -10.1      3.6      3.6       +13.7        +13.7       +13.7
scan_mode          1     setup                clk_core    110.8    110.8    171.1    171.1       +60.3        +60.3       +60.3
csr_addr           4     hold                 clk_csr      27.4     28.4    -10.9     -9.0       -38.3        -37.7       -37.4
csr_req            1     hold                 clk_csr      18.0     18.0     14.7     14.7        -3.3         -3.3        -3.3
csr_wdata          32    hold                 clk_csr      17.6     29.4     -9.5     -1.8       -38.9        -25.2       -22.4
csr_write          1     hold                 clk_csr      27.7     27.7     -9.6     -9.6       -37.3        -37.3       -37.3
iq_i               128   hold                 clk_core    187.1    214.9    125.2    165.1       -86.6        -59.8       -36.4
iq_q               128   hold                 clk_core    187.3    215.4    121.2    162.8       -93.1        -59.1       -28.9
rst_core_n         1     hold                 clk_core    249.2    249.2    215.6    215.6       -33.6        -33.6       -33.6
rst_csr_n          1     hold                 clk_core    253.6    253.6    218.3    218.3       -35.2        -35.2       -35.2
rst_csr_n          1     hold                 clk_csr      14.5     14.5     10.9     10.9        -3.6         -3.6        -3.6
scan_enable        1     hold                 clk_core    163.3    163.3    121.8    121.8       -41.5        -41.5       -41.5
scan_enable        1     hold                 clk_csr     -28.7    -28.7    -50.3    -50.3       -21.6        -21.6       -21.6
scan_in            8     hold                 clk_core    210.1    219.4    123.0    161.5       -93.4        -75.6       -50.5
scan_in            1     hold                 clk_csr      30.6     30.6     19.4     19.4       -11.2        -11.2       -11.2
scan_mode          1     hold                 clk_core    251.4    251.4    231.9    231.9       -19.5        -19.5       -19.5
=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
