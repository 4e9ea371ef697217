# Gacrux-ME flow constraints

# Time the functional mode with the test controls free
set ::gacrux_test_free 1
source $::env(GACRUX_FUNC_SDC)

# Time the data inputs early for hold
# The flow repairs hold on estimated parasitics, and run r11's sign-off read
# rf_data_valid 13.5 ps shorter than the flow's last estimate had it. Every
# data input therefore arrives 20 ps earlier here than in the mode's own
# constraints, which leaves the same margin on the extracted layout.
set_input_delay {*}$core_arrival -min -20 [get_ports {in_data[*] in_valid res_ready}]
set_input_delay {*}$core_arrival -min -20 [get_ports $core_scan_in]
set_input_delay {*}$fabric_arrival -min -20 [get_ports {rf_data[*] rf_data_valid rf_req_ready}]
set_input_delay {*}$fabric_arrival -min -20 [get_ports {scan_in[22] scan_in[23]}]
