Boundary timing of the ss views in ps, 1.2 against 1.3. Clock to
output at 10 fF, the later of rise and fall; setup and hold the larger of
rise and fall. Written by scripts/compare_views.py.

=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
Group              Pins  Figure               Related   1.2 min  1.2 max  1.3 min  1.3 max  Change min  Change mean  Change max
=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
clk_core           1     max clock tree path  clk_core    190.0    190.0    184.7    184.7        -5.2         -5.2        -5.2
clk_csr            1     max clock tree path  clk_csr     114.4    114.4    113.3    113.3        -1.1         -1.1        -1.1
clk_core           1     min clock tree path  clk_core    330.0    330.0    164.4    164.4      -165.6       -165.6      -165.6
clk_csr            1     min clock tree path  clk_csr      35.2     35.2     38.5     38.5        +3.3         +3.3        +3.3
cell_code          2176  clock to output      clk_core    558.3    608.3    528.6    587.5       -53.0        -19.4        -0.8
csr_ack            1     clock to output      clk_csr     263.4    263.4    256.1    256.1        -7.3         -7.3        -7.3
csr_error          1     clock to output      clk_csr     248.4    248.4    248.1    248.1        -0.3         -0.3        -0.3
csr_rdata          32    clock to output      clk_csr     245.6    272.5    243.6    267.9       -20.8         -1.6       +16.4
scan_out           8     clock to output      clk_core    518.2    576.4    507.0    564.9       -22.2        -11.4        -0.0
scan_out           1     clock to output      clk_csr     479.6    479.6    411.9    411.9       -67.6        -67.6       -67.6
cell_code, lane 0  272   clock to output      clk_core    563.7    600.4    547.7    587.5       -27.2        -12.2        -0.8
cell_code, lane 1  272   clock to output      clk_core    558.3    592.1    537.3    580.2       -30.6        -15.5        -1.5
cell_code, lane 2  272   clock to output      clk_core    563.5    597.6    543.4    584.8       -28.6        -14.4        -2.7
cell_code, lane 3  272   clock to output      clk_core    571.3    605.5    545.9    585.8       -36.6        -21.2        -8.1
cell_code, lane 4  272   clock to output      clk_core    563.9    599.8    542.7    583.5       -34.0        -16.6        -4.6
cell_code, lane 5  272   clock to output      clk_core    558.4    595.2    537.9    580.3       -33.0        -17.2        -6.8
cell_code, lane 6  272   clock to output      clk_core    571.9    608.3    528.6    569.9       -53.0        -37.7       -27.4
cell_code, lane 7  272   clock to output      clk_core    559.0    593.8    532.8    573.8       -37.2        -20.8        -9.3
csr_addr           4     setup                clk_csr      88.3     93.6     88.4     92.5        -5.2         +0.2        +3.8
csr_req            1     setup                clk_csr     165.6    165.6    181.8    181.8       +16.2        +16.2       +16.2
csr_wdata          32    setup                clk_csr      74.9     90.0     79.2     90.2        -5.0         +2.0        +6.9
csr_write          1     setup                clk_csr      89.8     89.8     90.8     90.8        +1.0         +1.0        +1.0
iq_i               128   setup                clk_core   -185.4   -113.4   -153.5    -91.6       -29.1        +22.7       +64.9
iq_q               128   setup                clk_core   -181.9    -82.1   -165.5   -100.2       -73.4        +17.4       +71.1
rst_core_n         1     setup                clk_core   -307.7   -307.7   -279.0   -279.0       +28.7        +28.7       +28.7
rst_csr_n          1     setup                clk_core   -313.6   -313.6   -272.1   -272.1       +41.5        +41.5       +41.5
rst_csr_n          1     setup                clk_csr      17.8     17.8     19.2     19.2        +1.4         +1.4        +1.4
scan_enable        1     setup                clk_core    478.9    478.9    492.3    492.3       +13.5        +13.5       +13.5
scan_enable        1     setup                clk_csr     274.4    274.4    283.6    283.6        +9.3         +9.3        +9.3
scan_in            8     setup                clk_core   -209.2    -99.8   -198.2    -92.5       -96.5         +7.8      +102.3
scan_in            1     setup                clk_csr      25.1     25.1     34.0     34.0        +9.0         +9.0        +9.0
scan_mode          1     setup                clk_core    203.4    203.4    242.7    242.7       +39.3        +39.3       +39.3
csr_addr           4     hold                 clk_csr     -40.0    -33.7    -38.3    -34.0        -4.5         -0.1        +6.0
csr_req            1     hold                 clk_csr      13.6     13.6     31.5     31.5       +17.9        +17.9       +17.9
csr_wdata          32    hold                 clk_csr     -35.8    -19.5    -35.9    -23.7        -7.0         -2.1        +5.6
csr_write          1     hold                 clk_csr     -36.2    -36.2    -36.9    -36.9        -0.7         -0.7        -0.7
iq_i               128   hold                 clk_core    161.2    232.9    133.8    202.8       -68.5        -21.8       +30.5
iq_q               128   hold                 clk_core    158.6    231.6    145.3    217.1       -72.5        -17.7       +45.7
rst_core_n         1     hold                 clk_core    346.4    346.4    316.5    316.5       -29.9        -29.9       -29.9
rst_csr_n          1     hold                 clk_core    352.6    352.6    311.4    311.4       -41.2        -41.2       -41.2
rst_csr_n          1     hold                 clk_csr       9.7      9.7     10.9     10.9        +1.2         +1.2        +1.2
scan_enable        1     hold                 clk_core    179.5    179.5    156.5    156.5       -23.0        -23.0       -23.0
scan_enable        1     hold                 clk_csr     -95.2    -95.2    -75.5    -75.5       +19.6        +19.6       +19.6
scan_in            8     hold                 clk_core    187.8    262.9    178.9    254.6       -73.6         -8.5       +66.8
scan_in            1     hold                 clk_csr      23.7     23.7     13.9     13.9        -9.8         -9.8        -9.8
scan_mode          1     hold                 clk_core    357.6    357.6    320.0    320.0       -37.6        -37.6       -37.6
=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
