# The stock repair after global routing runs with scan_enable held at 0, for the reason
# given in post_cts.tcl. post_global_route.tcl repairs hold again with it free.
set_case_analysis 0 [get_ports scan_enable]
