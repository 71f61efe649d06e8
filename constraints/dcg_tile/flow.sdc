source $::env(TILE_FUNC_SDC)

# The flow times scan_enable as a signal, so shift paths get hold repair and the SE tree gets built.
unset_case_analysis [get_ports scan_enable]
set_input_delay {*}$outside -max 400 [get_ports scan_enable]
set_input_delay {*}$outside -min 0 [get_ports scan_enable]
