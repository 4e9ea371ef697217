# Gacrux-ME flow constraints

# Time the functional mode with the test controls free
set ::gacrux_test_free 1
source $::env(GACRUX_FUNC_SDC)

# Time the data inputs early for hold
# The flow repairs hold on estimated parasitics, which overrate the short
# port nets at the edge. On run r11 the paths from inputs read 8.5 ps less
# hold once extracted on average and up to 38 ps less on one in twenty, so
# every data input arrives 30 ps earlier here than in the mode's own
# constraints.
set_input_delay {*}$core_arrival -min -30 [get_ports {in_data[*] in_valid res_ready}]
set_input_delay {*}$core_arrival -min -30 [get_ports $core_scan_in]
set_input_delay {*}$fabric_arrival -min -30 [get_ports {rf_data[*] rf_data_valid rf_req_ready}]
set_input_delay {*}$fabric_arrival -min -30 [get_ports {scan_in[22] scan_in[23]}]
