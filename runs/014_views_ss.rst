Boundary timing of the ss views in ps, 1.0 against 1.1. Clock to
output at 10 fF, the later of rise and fall; setup and hold the larger of
rise and fall. Written by scripts/compare_views.py.

=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
Group              Pins  Figure               Related   1.0 min  1.0 max  1.1 min  1.1 max  Change min  Change mean  Change max
=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
clk_core           1     max clock tree path  clk_core    271.1    271.1    193.4    193.4       -77.7        -77.7       -77.7
clk_csr            1     max clock tree path  clk_csr     113.2    113.2    114.4    114.4        +1.2         +1.2        +1.2
clk_core           1     min clock tree path  clk_core    394.8    394.8    330.0    330.0       -64.8        -64.8       -64.8
clk_csr            1     min clock tree path  clk_csr      37.1     37.1     35.2     35.2        -1.9         -1.9        -1.9
cell_code          2176  clock to output      clk_core    561.5    609.8    558.3    611.7       -31.0         -2.9       +25.0
csr_ack            1     clock to output      clk_csr     259.9    259.9    263.4    263.4        +3.5         +3.5        +3.5
csr_error          1     clock to output      clk_csr     247.0    247.0    248.4    248.4        +1.3         +1.3        +1.3
csr_rdata          32    clock to output      clk_csr     242.9    268.7    245.6    272.5       -20.2         -0.8       +20.4
scan_out           8     clock to output      clk_core    585.8    697.6    518.2    576.4      -121.2        -78.4       -52.0
scan_out           1     clock to output      clk_csr     482.3    482.3    479.6    479.6        -2.6         -2.6        -2.6
cell_code, lane 0  272   clock to output      clk_core    582.6    609.8    563.6    600.4       -31.0        -16.7        -5.6
cell_code, lane 1  272   clock to output      clk_core    573.4    599.0    558.3    592.1       -26.5        -13.1        -2.6
cell_code, lane 2  272   clock to output      clk_core    562.2    589.0    563.4    597.6       -10.7         +2.4       +11.9
cell_code, lane 3  272   clock to output      clk_core    570.0    597.9    571.3    605.5       -12.5         +2.0       +14.3
cell_code, lane 4  272   clock to output      clk_core    561.5    589.7    565.1    601.0        -8.8         +4.6       +16.0
cell_code, lane 5  272   clock to output      clk_core    572.7    599.8    559.9    596.6       -23.8        -10.0        +0.6
cell_code, lane 6  272   clock to output      clk_core    562.7    590.1    575.3    611.7        +1.2        +14.1       +25.0
cell_code, lane 7  272   clock to output      clk_core    570.0    596.0    562.4    597.2       -21.0         -6.8        +4.8
csr_addr           4     setup                clk_csr       8.5     10.1     88.3     93.6       +79.8        +81.4       +83.5
csr_req            1     setup                clk_csr     166.2    166.2    165.6    165.6        -0.6         -0.6        -0.6
csr_wdata          32    setup                clk_csr       5.5     32.7     74.9     90.0       +48.7        +53.6       +84.5
csr_write          1     setup                clk_csr       9.8      9.8     89.8     89.8       +80.1        +80.1       +80.1
iq_i               128   setup                clk_core   -242.3   -189.9   -185.5   -112.0       +30.1        +67.5      +109.5
iq_q               128   setup                clk_core   -247.3   -190.9   -181.7    -82.2       +11.9        +68.0      +162.3
rst_core_n         1     setup                clk_core   -335.8   -335.8   -307.7   -307.7       +28.1        +28.1       +28.1
rst_csr_n          1     setup                clk_core   -342.8   -342.8   -313.6   -313.6       +29.2        +29.2       +29.2
rst_csr_n          1     setup                clk_csr      15.9     15.9     17.8     17.8        +2.0         +2.0        +2.0
scan_enable        1     setup                clk_core    390.2    390.2    475.4    475.4       +85.2        +85.2       +85.2
scan_enable        1     setup                clk_csr     273.5    273.5    274.4    274.4        +0.8         +0.8        +0.8
scan_in            8     setup                clk_core   -260.4   -225.2   -209.2    -99.8       +29.5       +101.7      +145.4
scan_in            1     setup                clk_csr       0.5      0.5     25.1     25.1       +24.6        +24.6       +24.6
scan_mode          1     setup                clk_core    132.8    132.8    202.9    202.9       +70.0        +70.0       +70.0
csr_addr           4     hold                 clk_csr      25.7     27.2    -40.0    -33.7       -65.6        -63.1       -60.9
csr_req            1     hold                 clk_csr      15.3     15.3     13.6     13.6        -1.7         -1.7        -1.7
csr_wdata          32    hold                 clk_csr       3.5     30.1    -35.8    -19.5       -65.8        -34.9       -29.3
csr_write          1     hold                 clk_csr      25.9     25.9    -36.2    -36.2       -62.1        -62.1       -62.1
iq_i               128   hold                 clk_core    249.7    296.8    161.2    233.0      -125.4        -80.0       -41.1
iq_q               128   hold                 clk_core    250.4    302.1    158.6    231.3      -140.1        -77.3       -21.2
rst_core_n         1     hold                 clk_core    376.9    376.9    346.4    346.4       -30.5        -30.5       -30.5
rst_csr_n          1     hold                 clk_core    384.7    384.7    352.6    352.6       -32.0        -32.0       -32.0
rst_csr_n          1     hold                 clk_csr      12.4     12.4      9.7      9.7        -2.7         -2.7        -2.7
scan_enable        1     hold                 clk_core    221.7    221.7    179.2    179.2       -42.5        -42.5       -42.5
scan_enable        1     hold                 clk_csr     -70.9    -70.9    -95.2    -95.2       -24.3        -24.3       -24.3
scan_in            8     hold                 clk_core    288.2    313.2    187.8    262.9      -117.9        -84.0       -35.5
scan_in            1     hold                 clk_csr      35.4     35.4     23.7     23.7       -11.6        -11.6       -11.6
scan_mode          1     hold                 clk_core    355.6    355.6    357.2    357.2        +1.6         +1.6        +1.6
=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
