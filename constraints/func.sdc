# Gacrux-ME functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name fclk -period 1250 [get_ports fclk]
set_clock_uncertainty -setup 38 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls are held inactive in functional operation, which keeps the
# clock gates enabled by their own enables and the reset synchronizers in use.
# The flow leaves them free, so that its hold repair also covers the shift
# paths and the raw resets of the shift mode.
if {![info exists ::gacrux_test_free]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM model is typical only, so its own arcs get 10% each way in place
# of a slow and a fast view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port drivers and loads
# A neighbour block drives each input through a modest RVT buffer (BUFx2), and
# each output sees one such buffer input plus about 20 um of M4 or M5, near 4 fF.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean arrival of each clock at its registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set fabric_arrival [at_mean_arrival fclk]

# Input stream
set_input_delay {*}$core_arrival -max 470 [get_ports {in_data[*] in_valid}]
set_input_delay {*}$core_arrival -min 0 [get_ports {in_data[*] in_valid}]
set_output_delay {*}$core_arrival -max 470 [get_ports in_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports in_ready]

# Results
set_output_delay {*}$core_arrival -max 330 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_arrival -min 0 [get_ports {res_data[*] res_valid}]
set_input_delay {*}$core_arrival -max 330 [get_ports res_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports res_ready]

# Refill
set_input_delay {*}$fabric_arrival -max 560 [get_ports {rf_data[*] rf_data_valid rf_req_ready}]
set_input_delay {*}$fabric_arrival -min 0 [get_ports {rf_data[*] rf_data_valid rf_req_ready}]
set_output_delay {*}$fabric_arrival -max 560 [get_ports {rf_req_addr[*] rf_req_valid rf_data_ready}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {rf_req_addr[*] rf_req_valid rf_data_ready}]

# Scan ports
# The chains shift only in the shift mode. In functional operation the pins
# keep the shift mode's share of the period (40%) on their own chain's clock,
# so every port stays timed without an exception.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max 377 [get_ports $core_scan_in]
set_input_delay {*}$core_arrival -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_arrival -max 377 [get_ports $core_scan_out]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_arrival -max 500 [get_ports {scan_in[22] scan_in[23]}]
set_input_delay {*}$fabric_arrival -min 0 [get_ports {scan_in[22] scan_in[23]}]
set_output_delay {*}$fabric_arrival -max 500 [get_ports {scan_out[22] scan_out[23]}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {scan_out[22] scan_out[23]}]

# Asynchronous resets
# Each reset input enters me_rstsync in its own domain and me_sync in the other.
# It counts from its own clock's mean arrival, so the synchronizer's removal
# check stays timed, and the pin-to-first-stage delay is bounded to one core
# period to leave the synchronizers their settling time.
set_input_delay {*}$core_arrival -max 0 [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_n]
set_input_delay {*}$fabric_arrival -max 0 [get_ports frst_n]
set_input_delay {*}$fabric_arrival -min 0 [get_ports frst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n frst_n}]

# Crossings between clk and fclk
# The only paths between the two clocks are the Gray-coded FIFO pointers and the
# reset copies through me_sync, and the FIFO words that those pointers qualify.
# They are bounded to one period of clk, the faster clock, so that a pointer
# never arrives a cycle later than the word it qualifies; hold does not apply
# between asynchronous clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]
