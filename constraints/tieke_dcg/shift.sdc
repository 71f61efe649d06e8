# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_csr -period 10000 [get_ports clk_csr]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_csr}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_csr}]

# MODE
# Shift holds SE high everywhere, and scan_mode keeps the SRAM enables off.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set csr_outside [at_mean_arrival clk_csr]

# Samples and cell codes
set_input_delay {*}$core_outside -max 400 [get_ports {iq_i[*] iq_q[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {iq_i[*] iq_q[*]}]
set_output_delay {*}$core_outside -max 311 [get_ports {cell_code[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {cell_code[*]}]

# Register port
set_input_delay {*}$csr_outside -max 2000 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$csr_outside -min 0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$csr_outside -max 2000 [get_ports {csr_ack csr_error csr_rdata[*]}]
set_output_delay {*}$csr_outside -min 0 [get_ports {csr_ack csr_error csr_rdata[*]}]

# Scan chains 0 to 7 run in clk_core, chain 8 in clk_csr
set_input_delay {*}$core_outside -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$csr_outside -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$csr_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$csr_outside -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$csr_outside -min 0 [get_ports {scan_out[8]}]

# ASYNCHRONOUS RESETS
# Each raw reset only reaches the first stage of its synchronizers. The zero input delay
# only gives the ports a clock for check_setup, and the max delay is their real bound.
# Hold is left to the synchronizer.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_csr [get_ports rst_csr_n]
set core_reset_first [get_pins {u_core_reset_sync.first_stage*/D}]
set csr_reset_first [get_pins {u_csr_reset_sync.first_stage*/D u_bridge_reset_sync.first_stage*/D}]
set_max_delay 833.3 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_first
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_first
set_max_delay 833.3 -ignore_clock_latency -from [get_ports rst_csr_n] -to $csr_reset_first
set_false_path -hold -from [get_ports rst_csr_n] -to $csr_reset_first

# REGISTER PORT BRIDGE
# The request level and the held request cross into clk_core, the acknowledge level and
# the held answer cross back. The data are stable while their level is high and are taken
# two synchronizer stages later, so one core period bounds every crossing path.
set request_launch [get_cells {u_bridge_csr.request_level* u_bridge_csr.request_write* u_bridge_csr.request_addr* u_bridge_csr.request_wdata*}]
set request_capture [get_pins {u_bridge_core.u_request_sync.first_stage*/D u_bridge_core.access_write*/D u_bridge_core.access_addr*/D u_bridge_core.access_wdata*/D}]
set_max_delay 833.3 -ignore_clock_latency -from $request_launch -to $request_capture
set_false_path -hold -from $request_launch -to $request_capture

# The answer levels and held answer return to clk_csr under the same one-period bound.
set answer_launch [get_cells {u_bridge_core.acknowledge_level* u_bridge_core.acknowledge_error* u_bridge_core.acknowledge_rdata*}]
set answer_capture [get_pins {u_bridge_csr.u_acknowledge_sync.first_stage*/D u_bridge_csr.answer_error*/D u_bridge_csr.csr_rdata*/D}]
set_max_delay 833.3 -ignore_clock_latency -from $answer_launch -to $answer_capture
set_false_path -hold -from $answer_launch -to $answer_capture
