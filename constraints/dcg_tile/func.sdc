# CLOCK
create_clock -name clk_core -period 833.3 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Scan shift is off in functional operation, so SE of every scan flop and clock gate is low.
set_case_analysis 0 [get_ports scan_enable]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Samples and flags from the feeder registers in the west strip (clk->q 70, 40 um across the SRAM 60)
set_input_delay {*}$outside -max 150 [get_ports {iq_i[*] iq_q[*] iq_live iq_run}]
set_input_delay {*}$outside -min 0 [get_ports {iq_i[*] iq_q[*] iq_live iq_run}]

# Table word (SRAM clk->q 240 with its derate, 20 um from the SRAM pins 40)
set_input_delay {*}$outside -max 280 [get_ports {tbl_coef[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tbl_coef[*]}]

# Start pointers from the edge-12 registers at mid height (clk->q 70, up to 220 um of repeated wire 330)
set_input_delay {*}$outside -max 400 [get_ports {dwa_start_a[*] dwa_start_b[*]}]
set_input_delay {*}$outside -min 0 [get_ports {dwa_start_a[*] dwa_start_b[*]}]

# Reset from the top's distribution register, allowed to lie as far away as the pointer logic
set_input_delay {*}$outside -max 400 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]

# Scan input from the tile above or the north band
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]

# Table address to the SRAM through the top's mux (setup 55 with derate, mux and 20 um 100, margin)
# The minimum asks the tile for the SRAM's 55 ps hold less about 15 ps in the top's mux at FF.
set_output_delay {*}$outside -max 300 [get_ports {tbl_addr[*] tbl_read}]
set_output_delay {*}$outside -min -40 [get_ports {tbl_addr[*] tbl_read}]

# Counts to the edge-10 registers at mid height (up to 220 um 330, setup 30, margin)
set_output_delay {*}$outside -max 400 [get_ports {dwa_count_a[*] dwa_count_b[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dwa_count_a[*] dwa_count_b[*]}]

# Cell codes through the east strip's port buffers to the top's 311 ps budget (buffer and wire 70)
set_output_delay {*}$outside -max 381 [get_ports {cell_code[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cell_code[*]}]

# Scan output to the tile below or the south band
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
