Boundary timing of the ss views in ps, 1.1 against 1.2. Clock to
output at 10 fF, the later of rise and fall; setup and hold the larger of
rise and fall. Written by scripts/compare_views.py.

=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
Group              Pins  Figure               Related   1.1 min  1.1 max  1.2 min  1.2 max  Change min  Change mean  Change max
=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
clk_core           1     max clock tree path  clk_core    193.4    193.4    190.0    190.0        -3.4         -3.4        -3.4
clk_csr            1     max clock tree path  clk_csr     114.4    114.4    114.4    114.4        +0.0         +0.0        +0.0
clk_core           1     min clock tree path  clk_core    330.0    330.0    330.0    330.0        +0.0         +0.0        +0.0
clk_csr            1     min clock tree path  clk_csr      35.2     35.2     35.2     35.2        +0.0         +0.0        +0.0
cell_code          2176  clock to output      clk_core    558.3    611.7    558.3    608.3        -3.4         -1.2        +0.1
csr_ack            1     clock to output      clk_csr     263.4    263.4    263.4    263.4        +0.0         +0.0        +0.0
csr_error          1     clock to output      clk_csr     248.4    248.4    248.4    248.4        +0.0         +0.0        +0.0
csr_rdata          32    clock to output      clk_csr     245.6    272.5    245.6    272.5        +0.0         +0.0        +0.0
scan_out           8     clock to output      clk_core    518.2    576.4    518.2    576.4        +0.0         +0.0        +0.0
scan_out           1     clock to output      clk_csr     479.6    479.6    479.6    479.6        -0.0         -0.0        -0.0
cell_code, lane 0  272   clock to output      clk_core    563.6    600.4    563.7    600.4        +0.0         +0.0        +0.0
cell_code, lane 1  272   clock to output      clk_core    558.3    592.1    558.3    592.1        -0.1         +0.0        +0.1
cell_code, lane 2  272   clock to output      clk_core    563.4    597.6    563.5    597.6        -0.1         +0.0        +0.1
cell_code, lane 3  272   clock to output      clk_core    571.3    605.5    571.3    605.5        -0.1         +0.0        +0.1
cell_code, lane 4  272   clock to output      clk_core    565.1    601.0    563.9    599.8        -1.3         -1.2        -1.1
cell_code, lane 5  272   clock to output      clk_core    559.9    596.6    558.4    595.2        -1.5         -1.5        -1.4
cell_code, lane 6  272   clock to output      clk_core    575.3    611.7    571.9    608.3        -3.4         -3.4        -3.4
cell_code, lane 7  272   clock to output      clk_core    562.4    597.2    559.0    593.8        -3.4         -3.4        -3.4
csr_addr           4     setup                clk_csr      88.3     93.6     88.3     93.6        +0.0         +0.0        +0.0
csr_req            1     setup                clk_csr     165.6    165.6    165.6    165.6        +0.0         +0.0        +0.0
csr_wdata          32    setup                clk_csr      74.9     90.0     74.9     90.0        +0.0         +0.0        +0.0
csr_write          1     setup                clk_csr      89.8     89.8     89.8     89.8        +0.0         +0.0        +0.0
iq_i               128   setup                clk_core   -185.5   -112.0   -185.4   -113.4        -5.1         -0.2        +1.0
iq_q               128   setup                clk_core   -181.7    -82.2   -181.9    -82.1        -3.5         -0.1        +1.1
rst_core_n         1     setup                clk_core   -307.7   -307.7   -307.7   -307.7        +0.0         +0.0        +0.0
rst_csr_n          1     setup                clk_core   -313.6   -313.6   -313.6   -313.6        +0.0         +0.0        +0.0
rst_csr_n          1     setup                clk_csr      17.8     17.8     17.8     17.8        +0.0         +0.0        +0.0
scan_enable        1     setup                clk_core    475.4    475.4    478.9    478.9        +3.5         +3.5        +3.5
scan_enable        1     setup                clk_csr     274.4    274.4    274.4    274.4        +0.0         +0.0        +0.0
scan_in            8     setup                clk_core   -209.2    -99.8   -209.2    -99.8        -0.0         -0.0        -0.0
scan_in            1     setup                clk_csr      25.1     25.1     25.1     25.1        +0.0         +0.0        +0.0
scan_mode          1     setup                clk_core    202.9    202.9    203.4    203.4        +0.5         +0.5        +0.5
csr_addr           4     hold                 clk_csr     -40.0    -33.7    -40.0    -33.7        +0.0         +0.0        +0.0
csr_req            1     hold                 clk_csr      13.6     13.6     13.6     13.6        +0.0         +0.0        +0.0
csr_wdata          32    hold                 clk_csr     -35.8    -19.5    -35.8    -19.5        +0.0         +0.0        +0.0
csr_write          1     hold                 clk_csr     -36.2    -36.2    -36.2    -36.2        +0.0         +0.0        +0.0
iq_i               128   hold                 clk_core    161.2    233.0    161.2    232.9        -1.5         +0.2        +6.2
iq_q               128   hold                 clk_core    158.6    231.3    158.6    231.6        -0.7         +0.1        +3.7
rst_core_n         1     hold                 clk_core    346.4    346.4    346.4    346.4        -0.0         -0.0        -0.0
rst_csr_n          1     hold                 clk_core    352.6    352.6    352.6    352.6        -0.0         -0.0        -0.0
rst_csr_n          1     hold                 clk_csr       9.7      9.7      9.7      9.7        +0.0         +0.0        +0.0
scan_enable        1     hold                 clk_core    179.2    179.2    179.5    179.5        +0.3         +0.3        +0.3
scan_enable        1     hold                 clk_csr     -95.2    -95.2    -95.2    -95.2        -0.0         -0.0        -0.0
scan_in            8     hold                 clk_core    187.8    262.9    187.8    262.9        +0.0         +0.0        +0.0
scan_in            1     hold                 clk_csr      23.7     23.7     23.7     23.7        +0.0         +0.0        +0.0
scan_mode          1     hold                 clk_core    357.2    357.2    357.6    357.6        +0.4         +0.4        +0.4
=================  ====  ===================  ========  =======  =======  =======  =======  ==========  ===========  ==========
