Boundary timing of the ss views in ps, 1.2 against 1.3. Clock to
output at 10 fF, the later of rise and fall; setup and hold the larger of
rise and fall. Written by scripts/compare_views.py.

=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
Group              Pins  Figure               Related   1.2 min  1.2 max  1.3 min  1.3 max  Change min  Change mean  Change max
=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
clk_core           1     max clock tree path  clk_core    190.0    190.0    186.4    186.4        -3.6         -3.6        -3.6
clk_csr            1     max clock tree path  clk_csr     114.4    114.4    113.8    113.8        -0.6         -0.6        -0.6
clk_core           1     min clock tree path  clk_core    330.0    330.0    301.8    301.8       -28.2        -28.2       -28.2
clk_csr            1     min clock tree path  clk_csr      35.2     35.2     38.5     38.5        +3.3         +3.3        +3.3
cell_code          2176  clock to output      clk_core    558.3    608.3    528.9    589.3       -52.7        -18.3        +1.0
csr_ack            1     clock to output      clk_csr     263.4    263.4    257.6    257.6        -5.8         -5.8        -5.8
csr_error          1     clock to output      clk_csr     248.4    248.4    249.6    249.6        +1.2         +1.2        +1.2
csr_rdata          32    clock to output      clk_csr     245.6    272.5    244.3    263.4       -20.4         -1.9       +13.9
scan_out           8     clock to output      clk_core    518.2    576.4    510.0    565.5       -22.1         -9.7        +4.2
scan_out           1     clock to output      clk_csr     479.6    479.6    408.0    408.0       -71.6        -71.6       -71.6
cell_code, lane 0  272   clock to output      clk_core    563.7    600.4    549.4    589.3       -25.3        -10.4        +1.0
cell_code, lane 1  272   clock to output      clk_core    558.3    592.1    539.3    582.1       -28.6        -13.5        +0.4
cell_code, lane 2  272   clock to output      clk_core    563.5    597.6    545.1    586.5       -26.9        -12.8        -1.0
cell_code, lane 3  272   clock to output      clk_core    571.3    605.5    547.9    587.8       -34.6        -19.2        -6.1
cell_code, lane 4  272   clock to output      clk_core    563.9    599.8    543.0    583.8       -33.6        -16.2        -4.3
cell_code, lane 5  272   clock to output      clk_core    558.4    595.2    538.3    580.7       -32.6        -16.8        -6.3
cell_code, lane 6  272   clock to output      clk_core    571.9    608.3    528.9    570.2       -52.7        -37.4       -27.1
cell_code, lane 7  272   clock to output      clk_core    559.0    593.8    533.3    574.2       -36.7        -20.3        -8.9
csr_addr           4     setup                clk_csr      88.3     93.6     87.3     91.5        -6.3         -0.7        +3.2
csr_req            1     setup                clk_csr     165.6    165.6    306.5    306.5      +141.0       +141.0      +141.0
csr_wdata          32    setup                clk_csr      74.9     90.0     79.0     90.5        -6.3         +1.7        +6.4
csr_write          1     setup                clk_csr      89.8     89.8     89.4     89.4        -0.5         -0.5        -0.5
iq_i               128   setup                clk_core   -185.4   -113.4   -149.9      2.8       -32.0        +31.5      +151.7
iq_q               128   setup                clk_core   -181.9    -82.1   -155.0    -38.4       -55.3        +41.6      +132.9
rst_core_n         1     setup                clk_core   -307.7   -307.7   -265.9   -265.9       +41.8        +41.8       +41.8
rst_csr_n          1     setup                clk_core   -313.6   -313.6   -259.0   -259.0       +54.6        +54.6       +54.6
rst_csr_n          1     setup                clk_csr      17.8     17.8     18.6     18.6        +0.7         +0.7        +0.7
scan_enable        1     setup                clk_core    478.9    478.9    460.8    460.8       -18.1        -18.1       -18.1
scan_enable        1     setup                clk_csr     274.4    274.4    276.2    276.2        +1.8         +1.8        +1.8
scan_in            8     setup                clk_core   -209.2    -99.8   -111.6    -72.8        +7.6        +47.4      +100.5
scan_in            1     setup                clk_csr      25.1     25.1     26.9     26.9        +1.9         +1.9        +1.9
scan_mode          1     setup                clk_core    203.4    203.4    272.0    272.0       +68.5        +68.5       +68.5
csr_addr           4     hold                 clk_csr     -40.0    -33.7    -37.8    -33.1        -4.1         +0.7        +6.9
csr_req            1     hold                 clk_csr      13.6     13.6    -65.8    -65.8       -79.4        -79.4       -79.4
csr_wdata          32    hold                 clk_csr     -35.8    -19.5    -36.6    -23.8        -6.7         -1.9        +6.8
csr_write          1     hold                 clk_csr     -36.2    -36.2    -35.3    -35.3        +0.9         +0.9        +0.9
iq_i               128   hold                 clk_core    161.2    232.9     62.5    196.3      -131.3        -30.4       +33.5
iq_q               128   hold                 clk_core    158.6    231.6    109.7    203.2      -106.8        -37.4       +27.7
rst_core_n         1     hold                 clk_core    346.4    346.4    303.1    303.1       -43.3        -43.3       -43.3
rst_csr_n          1     hold                 clk_core    352.6    352.6    298.1    298.1       -54.5        -54.5       -54.5
rst_csr_n          1     hold                 clk_csr       9.7      9.7     11.6     11.6        +1.9         +1.9        +1.9
scan_enable        1     hold                 clk_core    179.5    179.5    164.9    164.9       -14.5        -14.5       -14.5
scan_enable        1     hold                 clk_csr     -95.2    -95.2    -67.8    -67.8       +27.3        +27.3       +27.3
scan_in            8     hold                 clk_core    187.8    262.9    161.0    193.6       -71.8        -37.5        -8.1
scan_in            1     hold                 clk_csr      23.7     23.7     21.3     21.3        -2.5         -2.5        -2.5
scan_mode          1     hold                 clk_core    357.6    357.6    293.5    293.5       -64.1        -64.1       -64.1
=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
